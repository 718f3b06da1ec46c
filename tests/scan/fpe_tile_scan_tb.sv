// Scan shift of the tile's netlist through its four chains
module fpe_tile_scan_tb;

  localparam real SHIFT_HALF_NS = 20.0;
  localparam int CHAINS = 4;

  logic ck_core = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] done;
  int mismatches[CHAINS];

  fpe_tile dut (
    .ck_core   (ck_core),
    .rst_n     (1'b1),
    .nd_valid  (1'b0),
    .nd_first  (1'b0),
    .nd_last   (1'b0),
    .nd_data   ('0),
    .tl_valid  (1'b0),
    .tl_word   (2'd0),
    .tl_data   ('0),
    .rs_valid  (),
    .rs_ready  (1'b0),
    .rs_data   (),
    .rs_last   (),
    .rs_ovf    (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    fpe_scan_chain #(
      .CHAIN (chain)
    ) u_chain (
      .clk        (ck_core),
      .scan_in    (scan_in[chain]),
      .scan_out   (scan_out[chain]),
      .done       (done[chain]),
      .mismatches (mismatches[chain])
    );
  end

  // Shift clock after the scan controls have settled
  initial begin
    #100;
    forever #(SHIFT_HALF_NS) ck_core = ~ck_core;
  end

  initial begin
    int total;
    wait (&done);
    total = 0;
    foreach (mismatches[chain]) begin
      total += mismatches[chain];
    end
    if (total == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL %0d mismatches", total);
    end
    $finish;
  end

endmodule
