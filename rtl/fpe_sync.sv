// Flop chain that brings a level signal into the clock domain of clk
module fpe_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage_q;

  // The chain has no reset. It flushes within the shortest reset, and every
  // receiver takes its output as the reference level while either domain is
  // in reset, so a reset raises no event.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], d};
  end

  assign q = stage_q[STAGES-1];

endmodule
