// BF16 add, first half: operand classes, alignment and the significand add
module fpe_bf16_add_align (
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [23:0] aligned
);

  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [14:0] magnitude_a;
  logic [14:0] magnitude_b;
  logic        a_larger;
  logic [14:0] magnitude_large;
  logic [14:0] magnitude_small;
  logic        sign_large;
  logic [7:0]  distance_a;
  logic [7:0]  distance_b;
  logic [7:0]  distance;
  logic [10:0] large_extended;
  logic [10:0] small_extended;
  logic [10:0] small_shifted;
  logic [10:0] lost_mask;
  logic        sticky;
  logic [10:0] small_aligned;
  logic        subtract;
  logic [11:0] raw_sum;
  logic        nan;
  logic        inf;
  logic        sign;
  logic        zero_sign;

  // Operand classes
  assign zero_a = operand_a[14:7] == 8'd0;
  assign zero_b = operand_b[14:7] == 8'd0;
  assign inf_a = operand_a[14:7] == 8'hFF && operand_a[6:0] == 7'd0;
  assign inf_b = operand_b[14:7] == 8'hFF && operand_b[6:0] == 7'd0;
  assign nan_a = operand_a[14:7] == 8'hFF && operand_a[6:0] != 7'd0;
  assign nan_b = operand_b[14:7] == 8'hFF && operand_b[6:0] != 7'd0;

  // Order by magnitude, subnormals flushed
  assign magnitude_a = zero_a ? 15'd0 : operand_a[14:0];
  assign magnitude_b = zero_b ? 15'd0 : operand_b[14:0];
  assign a_larger = magnitude_a >= magnitude_b;
  assign magnitude_large = a_larger ? magnitude_a : magnitude_b;
  assign magnitude_small = a_larger ? magnitude_b : magnitude_a;
  assign sign_large = a_larger ? operand_a[15] : operand_b[15];

  // Align with guard, round and sticky places
  assign distance_a = magnitude_a[14:7] - magnitude_b[14:7];
  assign distance_b = magnitude_b[14:7] - magnitude_a[14:7];
  assign distance = a_larger ? distance_a : distance_b;
  assign large_extended = {magnitude_large[14:7] != 8'd0, magnitude_large[6:0], 3'b000};
  assign small_extended = {magnitude_small[14:7] != 8'd0, magnitude_small[6:0], 3'b000};
  assign small_shifted = small_extended >> distance;
  assign lost_mask = ~(11'h7FF << distance);
  assign sticky = |(small_extended & lost_mask);
  assign small_aligned = {small_shifted[10:1], small_shifted[0] | sticky};

  // Significand add
  assign subtract = operand_a[15] ^ operand_b[15];
  assign raw_sum = subtract ? {1'b0, large_extended} - {1'b0, small_aligned} : {1'b0, large_extended} + {1'b0, small_aligned};

  // Special results
  assign nan = nan_a | nan_b | (inf_a & inf_b & subtract);
  assign inf = (inf_a | inf_b) & ~nan;
  assign sign = inf ? (inf_a ? operand_a[15] : operand_b[15]) : sign_large;

  // A zero sum is -0 only when both operands are -0
  assign zero_sign = operand_a[15] & operand_b[15];

  assign aligned = {nan, inf, sign, zero_sign, magnitude_large[14:7], raw_sum};

endmodule
