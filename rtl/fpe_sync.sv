`ifdef FPE_SYNC_JITTER
// Simulation model of a first stage that resolves late, never synthesized.
// The bench turns it on with scan_in[18], which the RTL leaves unconnected,
// and seeds it with scan_in[17:0]. Every synchronizer draws from a generator
// of its own, numbered in the order in which they register at time zero.
package fpe_sync_jitter_pkg;

  longint unsigned states[$];
  longint          draws = 0;
  longint          delays = 0;

  function automatic int stream();
    states.push_back(64'd0);
    return states.size() - 1;
  endfunction

  function automatic logic draw(int index, logic [18:0] control);
    longint unsigned state;
    if (control[18] !== 1'b1) begin
      return 1'b0;
    end
    state = states[index];
    if (state == 0) begin
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(control[17:0]) * 64'hBF58_476D_1CE4_E5B9) ^ (64'(index + 1) << 40);
    end
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    states[index] = state;
    draws++;
    delays += state[29];
    return state[29];
  endfunction

endpackage
`endif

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

`ifdef FPE_SYNC_JITTER
  // Each change of the output comes one edge late at random
  int   jitter_stream;
  logic late_q;
  logic delayed_q = 1'b0;

  initial begin
    jitter_stream = fpe_sync_jitter_pkg::stream();
  end

  always @(posedge clk) begin
    late_q <= stage_q[STAGES-1];
    if (stage_q[STAGES-2] != stage_q[STAGES-1]) begin
      delayed_q <= fpe_sync_jitter_pkg::draw(jitter_stream, fpe_top.scan_in[18:0]);
    end
  end

  assign q = delayed_q ? late_q : stage_q[STAGES-1];
`else
  assign q = stage_q[STAGES-1];
`endif

endmodule
