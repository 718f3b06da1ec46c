// Target loader. Targets from the target port pass a skid buffer, each carrying
// the SCALE that the core held when its group's first target was accepted, and
// are written word by word into the shadow registers of tiles 0 to
// NUM_TILES-1. A pass is ready when every tile is loaded or the group has
// ended. After the pass starts, no word is written until the tiles have moved
// their shadows to the active targets with the pass's first node.
module fpe_target_loader #(
  parameter int NUM_TILES = 4,
  localparam int TILE_BITS = $clog2(NUM_TILES)
) (
  input  logic                 ck_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic [7:0]           scale,
  input  logic                 tgt_valid,
  output logic                 tgt_ready,
  input  logic [63:0]          tgt_data,
  input  logic                 tgt_last,
  output logic                 pass_ready,
  output logic [TILE_BITS-1:0] pass_last_tile,
  output logic                 pass_group_last,
  input  logic                 pass_start,
  input  logic                 shadow_release,
  output logic [NUM_TILES-1:0] tl_valid,
  output logic [1:0]           tl_word,
  output logic [31:0]          tl_data,
  output logic                 busy
);

  localparam logic [TILE_BITS-1:0] LAST_TILE = TILE_BITS'(NUM_TILES - 1);

  logic                 port_beat_q;
  logic                 group_start_q;
  logic [7:0]           group_scale_q;
  logic                 port_accept;
  logic                 port_group_end;
  logic                 group_start_next;
  logic [7:0]           beat_scale;
  logic                 group_scale_clock;
  logic                 beat_valid;
  logic                 beat_ready;
  logic [72:0]          beat;
  logic [1:0]           word_q;
  logic [TILE_BITS-1:0] tile_q;
  logic                 pass_closed_q;
  logic                 group_last_q;
  logic [TILE_BITS-1:0] last_tile_q;
  logic                 wait_release_q;
  logic [31:0]          hold_y_q;
  logic [7:0]           hold_scale_q;
  logic                 hold_last_q;
  logic                 loading;
  logic                 word_needs_beat;
  logic                 emit;
  logic                 target_done;
  logic                 hold_y_clock;
  logic                 hold_z_clock;
  logic [NUM_TILES-1:0] tl_valid_q;
  logic [1:0]           tl_word_q;
  logic [31:0]          tl_data_q;
  logic                 tl_clock;

  // Port framing and group SCALE
  assign port_accept = tgt_valid & tgt_ready;
  assign port_group_end = port_accept & port_beat_q & tgt_last;
  assign group_start_next = port_accept ? port_group_end : group_start_q;
  assign beat_scale = group_start_q ? scale : group_scale_q;

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      port_beat_q <= 1'b0;
      group_start_q <= 1'b1;
    end else begin
      if (port_accept) begin
        port_beat_q <= ~port_beat_q;
      end
      group_start_q <= group_start_next;
    end
  end

  fpe_clock_gate u_group_scale_gate (
    .clk_in  (ck_core),
    .enable  (port_accept & group_start_q),
    .scan_en (scan_en),
    .clk_out (group_scale_clock)
  );

  always_ff @(posedge group_scale_clock) begin
    group_scale_q <= scale;
  end

  // Port registers
  fpe_skid_buffer #(
    .WIDTH (73)
  ) u_port (
    .clk          (ck_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (tgt_valid),
    .in_ready     (tgt_ready),
    .in_data      ({beat_scale, port_group_end, tgt_data}),
    .in_open_next (enable | ~group_start_next),
    .out_valid    (beat_valid),
    .out_ready    (beat_ready),
    .out_data     (beat)
  );

  // Word sequence: pos_x and pos_y from beat 0, pos_z from beat 1, then SCALE
  assign loading = ~pass_closed_q & ~wait_release_q;
  assign word_needs_beat = ~word_q[0];
  assign emit = loading & (beat_valid | ~word_needs_beat);
  assign beat_ready = loading & word_needs_beat;
  assign target_done = emit & (word_q == 2'd3);

  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 2'd0;
      tile_q <= '0;
      pass_closed_q <= 1'b0;
      group_last_q <= 1'b0;
      last_tile_q <= '0;
      wait_release_q <= 1'b0;
    end else begin
      if (emit) begin
        word_q <= word_q + 2'd1;
      end
      if (pass_start) begin
        pass_closed_q <= 1'b0;
        wait_release_q <= 1'b1;
        tile_q <= '0;
      end else if (target_done) begin
        pass_closed_q <= hold_last_q | (tile_q == LAST_TILE);
        group_last_q <= hold_last_q;
        last_tile_q <= tile_q;
        tile_q <= tile_q + 1'b1;
      end
      if (shadow_release) begin
        wait_release_q <= 1'b0;
      end
    end
  end

  fpe_clock_gate u_hold_y_gate (
    .clk_in  (ck_core),
    .enable  (emit & (word_q == 2'd0)),
    .scan_en (scan_en),
    .clk_out (hold_y_clock)
  );

  always_ff @(posedge hold_y_clock) begin
    hold_y_q <= beat[63:32];
  end

  fpe_clock_gate u_hold_z_gate (
    .clk_in  (ck_core),
    .enable  (emit & (word_q == 2'd2)),
    .scan_en (scan_en),
    .clk_out (hold_z_clock)
  );

  always_ff @(posedge hold_z_clock) begin
    hold_scale_q <= beat[72:65];
    hold_last_q <= beat[64];
  end

  assign pass_ready = pass_closed_q;
  assign pass_last_tile = last_tile_q;
  assign pass_group_last = group_last_q;

  // Shadow target bus
  always_ff @(posedge ck_core or negedge rst_n) begin
    if (!rst_n) begin
      tl_valid_q <= '0;
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        tl_valid_q[tile] <= emit & (tile_q == TILE_BITS'(tile));
      end
    end
  end

  fpe_clock_gate u_tl_gate (
    .clk_in  (ck_core),
    .enable  (emit),
    .scan_en (scan_en),
    .clk_out (tl_clock)
  );

  always_ff @(posedge tl_clock) begin
    tl_word_q <= word_q;
    case (word_q)
      2'd1:    tl_data_q <= hold_y_q;
      2'd3:    tl_data_q <= {24'd0, hold_scale_q};
      default: tl_data_q <= beat[31:0];
    endcase
  end

  assign tl_valid = tl_valid_q;
  assign tl_word = tl_word_q;
  assign tl_data = tl_data_q;

  assign busy = ~group_start_q | beat_valid | (word_q != 2'd0) | (tile_q != '0) | pass_closed_q | wait_release_q;

  // The pass's start and its release alternate
  assert property (@(posedge ck_core) disable iff (!rst_n) pass_start |-> !wait_release_q);
  assert property (@(posedge ck_core) disable iff (!rst_n) shadow_release |-> wait_release_q);

endmodule
