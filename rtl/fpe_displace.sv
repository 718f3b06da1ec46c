// Displacement of the node from the target and its conversion to BF16, in
// one stage. Both differences are formed in parallel so that the magnitude
// needs no negation after the subtraction.
module fpe_displace (
  input  logic        stage_clock,
  input  logic [95:0] node_position,
  input  logic [95:0] target_position,
  output logic [47:0] displacement
);

  logic [47:0] converted;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [32:0] node_extended;
    logic [32:0] target_extended;
    logic [32:0] forward;
    logic [32:0] backward;
    logic        negative;

    // Both differences
    assign node_extended = {node_position[32*axis+31], node_position[32*axis +: 32]};
    assign target_extended = {target_position[32*axis+31], target_position[32*axis +: 32]};
    assign forward = node_extended - target_extended;
    assign backward = target_extended - node_extended;
    assign negative = forward[32];

    fpe_fix_to_bf16 u_convert (
      .negative  (negative),
      .magnitude (negative ? backward : forward),
      .value     (converted[16*axis +: 16])
    );
  end

  always_ff @(posedge stage_clock) begin
    displacement <= converted;
  end

endmodule
