// BF16 multiply, rounded to nearest even with subnormals flushed. Both
// normalizations of the significand product are rounded in parallel, and
// the product's top bit picks one of them last, so that no increment
// follows the slowest product bit.
module fpe_bf16_mul (
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [15:0] product
);

  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic        sign;
  logic [15:0] significand_product;
  logic        high;
  logic        round_high;
  logic        round_low;
  logic [7:0]  rounded_high;
  logic [8:0]  rounded_low;
  logic        increment;
  logic [6:0]  fraction;
  logic [9:0]  exponent_sum;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;

  // Operand classes
  assign zero_a = operand_a[14:7] == 8'd0;
  assign zero_b = operand_b[14:7] == 8'd0;
  assign inf_a = operand_a[14:7] == 8'hFF && operand_a[6:0] == 7'd0;
  assign inf_b = operand_b[14:7] == 8'hFF && operand_b[6:0] == 7'd0;
  assign nan_a = operand_a[14:7] == 8'hFF && operand_a[6:0] != 7'd0;
  assign nan_b = operand_b[14:7] == 8'hFF && operand_b[6:0] != 7'd0;
  assign sign = operand_a[15] ^ operand_b[15];

  // Significand product
  assign significand_product = {1'b1, operand_a[6:0]} * {1'b1, operand_b[6:0]};
  assign high = significand_product[15];

  // Round both normalizations
  assign round_high = significand_product[7] & (|significand_product[6:0] | significand_product[8]);
  assign round_low = significand_product[6] & (|significand_product[5:0] | significand_product[7]);
  assign rounded_high = significand_product[15:8] + {7'd0, round_high};
  assign rounded_low = {1'b0, significand_product[14:7]} + {8'd0, round_low};

  // The product is at most 0xFE01, so only the lower normalization can carry
  assign increment = high | rounded_low[8];
  assign fraction = high ? rounded_high[6:0] : rounded_low[6:0];

  // Exponent, still biased twice, and its range for each increment
  assign exponent_sum = {2'b00, operand_a[14:7]} + {2'b00, operand_b[14:7]};
  assign exponent = increment ? 8'(exponent_sum - 10'd126) : 8'(exponent_sum - 10'd127);
  assign overflow = increment ? exponent_sum > 10'd380 : exponent_sum > 10'd381;
  assign underflow = increment ? exponent_sum < 10'd127 : exponent_sum < 10'd128;

  // Result select
  always_comb begin
    if (nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b)) begin
      product = 16'h7FC0;
    end else if (inf_a | inf_b) begin
      product = {sign, 8'hFF, 7'd0};
    end else if (zero_a | zero_b | underflow) begin
      product = {sign, 15'd0};
    end else if (overflow) begin
      product = {sign, 8'hFF, 7'd0};
    end else begin
      product = {sign, exponent, fraction};
    end
  end

endmodule
