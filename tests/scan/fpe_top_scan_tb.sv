// Scan shift of the top's netlist, with the tiles' netlists inside, through all 19 chains
module fpe_top_scan_tb;

  localparam real SHIFT_HALF_NS = 20.0;
  localparam real FAB_PHASE_NS = 7.0;
  localparam int CHAINS = 19;
  localparam int FAB_CHAIN = 18;
  localparam int TILES = 4;

  logic ck_core = 1'b0;
  logic ck_fab = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] done;
  int mismatches[CHAINS];
  wire [TILES-1:0] tile_reset_n;
  int tile_resets = 0;
  logic [TILES-1:0] reset_seen = '1;
  int reports = 0;

  fpe_top dut (
    .ck_core       (ck_core),
    .rst_core_n    (1'b1),
    .ck_fab        (ck_fab),
    .rst_fab_n     (1'b1),
    .node_valid    (1'b0),
    .node_ready    (),
    .node_data     ('0),
    .node_last     (1'b0),
    .tgt_valid     (1'b0),
    .tgt_ready     (),
    .tgt_data      ('0),
    .tgt_last      (1'b0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .res_last      (),
    .res_ovf       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    fpe_scan_chain #(
      .CHAIN (chain)
    ) u_chain (
      .clk        (chain == FAB_CHAIN ? ck_fab : ck_core),
      .scan_in    (scan_in[chain]),
      .scan_out   (scan_out[chain]),
      .done       (done[chain]),
      .mismatches (mismatches[chain])
    );
  end

  // Reset pins of the tiles, which no shifting flop may pull low
  assign tile_reset_n[0] = dut.\g_tile[0].u_tile .rst_n;
  assign tile_reset_n[1] = dut.\g_tile[1].u_tile .rst_n;
  assign tile_reset_n[2] = dut.\g_tile[2].u_tile .rst_n;
  assign tile_reset_n[3] = dut.\g_tile[3].u_tile .rst_n;

  always @(negedge ck_core) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_reset_n[tile] !== 1'b1) begin
        tile_resets++;
        if (tile_reset_n[tile] !== reset_seen[tile] && reports < 10) begin
          reports++;
          $display("SCAN FAIL tile %0d: rst_n is %b during shift at %0.1f ns", tile, tile_reset_n[tile], $realtime);
        end
      end
      reset_seen[tile] = tile_reset_n[tile];
    end
  end

  // Shift clocks of the same period after the scan controls have settled
  initial begin
    #100;
    forever #(SHIFT_HALF_NS) ck_core = ~ck_core;
  end

  initial begin
    #(100 + FAB_PHASE_NS);
    forever #(SHIFT_HALF_NS) ck_fab = ~ck_fab;
  end

  initial begin
    int total;
    wait (&done);
    total = tile_resets;
    foreach (mismatches[chain]) begin
      total += mismatches[chain];
    end
    if (total == 0) begin
      $display("SCAN PASS %0d chains, tile resets held high", CHAINS);
    end else begin
      $error("SCAN FAIL %0d mismatches, tile rst_n low or unknown in %0d samples", total - tile_resets, tile_resets);
    end
    $finish;
  end

endmodule
