// Operand held back one register per stage, each stage on its own gated clock
module fpe_delay_line #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0] stage_clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    logic [WIDTH-1:0] held;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clock[0]) begin
        held <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        held <= g_stage[stage-1].held;
      end
    end
  end

  assign data_out = g_stage[DEPTH-1].held;

endmodule
