// Sklansky parallel-prefix adder with carry-in
module fpe_prefix_adder #(
  parameter int WIDTH = 64,
  parameter int LEVELS = 6
) (
  input  logic [WIDTH-1:0] operand_a,
  input  logic [WIDTH-1:0] operand_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // Bit generate and propagate, carry-in folded into bit 0
  assign propagate = operand_a ^ operand_b;
  assign generate_bits[0] = (operand_a & operand_b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
  assign propagate_bits[0] = propagate;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int SOURCE = ((bit_index >> level) << level) - 1;
      if (((bit_index >> level) & 1) == 1) begin : g_merge
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][SOURCE]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][SOURCE];
      end else begin : g_pass
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  // Sum
  assign carry = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;

endmodule
