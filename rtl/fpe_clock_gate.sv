// Clock gate wrapper around the kit's latch-based gating cell
module fpe_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  sg13g2_slgcp_1 u_gate (
    .GCLK (clk_out),
    .GATE (enable),
    .CLK  (clk_in),
    .SCE  (scan_en)
  );

endmodule
