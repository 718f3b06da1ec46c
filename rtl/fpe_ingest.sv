// Node ingest. Beats from the node port pass a skid buffer and are assembled in
// place into one of three record slots, which also hold complete records while
// the bank to be filled is still replaying. The list buffer writes the oldest
// record into its SRAMs straight from these flops and then frees the slot.
module fpe_ingest (
  input  logic         ck_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         node_valid,
  output logic         node_ready,
  input  logic [63:0]  node_data,
  input  logic         node_last,
  output logic         record_valid,
  output logic [255:0] record_data,
  output logic         record_last,
  input  logic         record_pop,
  output logic         busy
);

  localparam int SLOTS = 3;

  logic [1:0]              port_beat_q;
  logic                    in_list_q;
  logic                    port_accept;
  logic                    port_list_end;
  logic                    in_list_next;
  logic                    beat_valid;
  logic                    beat_ready;
  logic [64:0]             beat;
  logic                    beat_take;
  logic                    record_done;
  logic [1:0]              fill_beat_q;
  logic [1:0]              write_index_q;
  logic [1:0]              read_index_q;
  logic [SLOTS-1:0]        slot_full_q;
  logic [SLOTS-1:0]        slot_last_q;
  wire  [SLOTS-1:0][255:0] slot_data;

  // Port framing
  assign port_accept = node_valid & node_ready;
  assign port_list_end = port_accept & (port_beat_q == 2'd3) & node_last;
  assign in_list_next = port_accept ? ~port_list_end : in_list_q;

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      port_beat_q <= 2'd0;
      in_list_q <= 1'b0;
    end else begin
      if (port_accept) begin
        port_beat_q <= port_beat_q + 2'd1;
      end
      in_list_q <= in_list_next;
    end
  end

  // Port registers
  fpe_skid_buffer #(
    .WIDTH (65)
  ) u_port (
    .clk          (ck_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (node_valid),
    .in_ready     (node_ready),
    .in_data      ({port_list_end, node_data}),
    .in_open_next (enable | in_list_next),
    .out_valid    (beat_valid),
    .out_ready    (beat_ready),
    .out_data     (beat)
  );

  // Record assembly
  assign beat_ready = ~slot_full_q[write_index_q];
  assign beat_take = beat_valid & beat_ready;
  assign record_done = beat_take & (fill_beat_q == 2'd3);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic        lane_load;
      logic        lane_clock;
      logic [63:0] lane_q;

      assign lane_load = beat_take & (write_index_q == slot) & (fill_beat_q == lane);

      fpe_clock_gate u_gate (
        .clk_in  (ck_core),
        .enable  (lane_load),
        .scan_en (scan_en),
        .clk_out (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane_q <= beat[63:0];
      end

      assign slot_data[slot][64*lane +: 64] = lane_q;
    end
  end

  // Slot state
  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      fill_beat_q <= 2'd0;
      write_index_q <= 2'd0;
      read_index_q <= 2'd0;
      slot_full_q <= '0;
      slot_last_q <= '0;
    end else begin
      if (beat_take) begin
        fill_beat_q <= fill_beat_q + 2'd1;
      end
      if (record_done) begin
        slot_full_q[write_index_q] <= 1'b1;
        slot_last_q[write_index_q] <= beat[64];
        write_index_q <= (write_index_q == 2'(SLOTS - 1)) ? 2'd0 : write_index_q + 2'd1;
      end
      if (record_pop) begin
        slot_full_q[read_index_q] <= 1'b0;
        read_index_q <= (read_index_q == 2'(SLOTS - 1)) ? 2'd0 : read_index_q + 2'd1;
      end
    end
  end

  // Oldest record
  assign record_valid = slot_full_q[read_index_q];
  assign record_data = slot_data[read_index_q];
  assign record_last = slot_last_q[read_index_q];

  assign busy = in_list_q | beat_valid | (|slot_full_q) | (fill_beat_q != 2'd0);

  // A pop frees only a full slot
  assert property (@(posedge ck_core) disable iff (!rst_n) record_pop |-> record_valid);

endmodule
