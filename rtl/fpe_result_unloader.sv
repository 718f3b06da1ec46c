// Result unloader. Every pass that starts leaves a descriptor (its last tile
// and whether it ends a group), and the unloader takes the results of each
// pass from tiles 0 to that last tile, three beats each, into a skid buffer
// that drives the result port. The group's last result carries res_last, and
// every overflow flag on a beat raises that component's overflow event.
module fpe_result_unloader #(
  parameter int NUM_TILES = 4,
  localparam int TILE_BITS = $clog2(NUM_TILES)
) (
  input  logic                       ck_core,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       pass_start,
  input  logic [TILE_BITS-1:0]       pass_last_tile,
  input  logic                       pass_group_last,
  output logic                       pass_done,
  input  logic [NUM_TILES-1:0]       rs_valid,
  output logic [NUM_TILES-1:0]       rs_ready,
  input  logic [NUM_TILES-1:0][63:0] rs_data,
  input  logic [NUM_TILES-1:0]       rs_last,
  input  logic [NUM_TILES-1:0]       rs_ovf,
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [63:0]                res_data,
  output logic                       res_last,
  output logic                       res_ovf,
  output logic [2:0]                 overflow_event,
  output logic                       busy
);

  logic [1:0][TILE_BITS:0] descriptor_q;
  logic                    write_index_q;
  logic                    read_index_q;
  logic [1:0]              count_q;
  logic [TILE_BITS-1:0]    tile_q;
  logic [1:0]              component_q;
  logic [NUM_TILES-1:0]    select_q;
  logic [2:0]              overflow_event_q;
  logic [TILE_BITS-1:0]    head_last_tile;
  logic                    head_group_last;
  logic                    take;
  logic                    beat_last;
  logic                    beat_overflow;
  logic                    pass_end;
  logic [1:0]              count_next;
  logic [TILE_BITS-1:0]    tile_next;
  logic                    beat_ready;
  logic                    out_valid;

  // Pass descriptors
  assign head_last_tile = descriptor_q[read_index_q][TILE_BITS-1:0];
  assign head_group_last = descriptor_q[read_index_q][TILE_BITS];

  // Beat from the selected tile
  assign take = |(rs_valid & rs_ready);
  assign beat_last = rs_last[tile_q];
  assign beat_overflow = rs_ovf[tile_q];
  assign pass_end = take & beat_last & (tile_q == head_last_tile);
  assign pass_done = pass_end;

  assign count_next = count_q + 2'(pass_start) - 2'(pass_end);

  always_comb begin
    tile_next = tile_q;
    if (take & beat_last) begin
      tile_next = pass_end ? '0 : tile_q + 1'b1;
    end
  end

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_q <= '0;
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
      count_q <= 2'd0;
      tile_q <= '0;
      component_q <= 2'd0;
      select_q <= '0;
      overflow_event_q <= 3'd0;
    end else begin
      if (pass_start) begin
        descriptor_q[write_index_q] <= {pass_group_last, pass_last_tile};
        write_index_q <= ~write_index_q;
      end
      if (pass_end) begin
        read_index_q <= ~read_index_q;
      end
      count_q <= count_next;
      tile_q <= tile_next;
      if (take) begin
        component_q <= beat_last ? 2'd0 : component_q + 2'd1;
      end
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        select_q[tile] <= (count_next != 2'd0) & (tile_next == TILE_BITS'(tile));
      end
      for (int component = 0; component < 3; component++) begin
        overflow_event_q[component] <= take & beat_overflow & (component_q == 2'(component));
      end
    end
  end

  assign rs_ready = select_q & {NUM_TILES{beat_ready}};
  assign overflow_event = overflow_event_q;

  // Port registers
  fpe_skid_buffer #(
    .WIDTH (66)
  ) u_port (
    .clk          (ck_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (take),
    .in_ready     (beat_ready),
    .in_data      ({head_group_last & pass_end, beat_overflow, rs_data[tile_q]}),
    .in_open_next (1'b1),
    .out_valid    (out_valid),
    .out_ready    (res_ready),
    .out_data     ({res_last, res_ovf, res_data})
  );

  assign res_valid = out_valid;

  assign busy = (count_q != 2'd0) | out_valid;

  // No more than two passes hold results, and beats come only from the tile
  // whose turn it is
  assert property (@(posedge ck_core) disable iff (!rst_n) pass_start |-> count_q != 2'd2);
  assert property (@(posedge ck_core) disable iff (!rst_n) take |-> rs_valid[tile_q] && select_q[tile_q]);
  assert property (@(posedge ck_core) disable iff (!rst_n) (take && beat_last) |-> component_q == 2'd2);

endmodule
