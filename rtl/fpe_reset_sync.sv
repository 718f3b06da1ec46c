// Reset synchronizer, asserted asynchronously and released after STAGES edges
module fpe_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= STAGES'({stage_q, 1'b1});
    end
  end

  // In scan mode the reset comes straight from its port, so that no shifting
  // flop can reset a chain.
  assign rst_out_n = scan_mode ? rst_in_n : stage_q[STAGES-1];

endmodule
