// BF16 add, second half: normalization, rounding to nearest even and range.
// A sum whose leading one lies in the top three places is rounded for each
// of them in parallel. A deeper leading one only follows a subtraction of
// operands at most one place apart, which is exact, so that path shifts and
// does not round.
module fpe_bf16_add_round (
  input  logic [23:0] aligned,
  output logic [15:0] sum
);

  logic        nan;
  logic        inf;
  logic        sign;
  logic        zero_sign;
  logic [7:0]  exponent_large;
  logic [11:0] raw_sum;
  logic        round_0;
  logic        round_1;
  logic        round_2;
  logic [8:0]  rounded_0;
  logic [8:0]  rounded_1;
  logic [8:0]  rounded_2;
  logic [3:0]  leading_zeros;
  logic [11:0] normalized;
  logic [9:0]  exponent_offset;
  logic [6:0]  fraction;
  logic [9:0]  exponent_final;
  logic        overflow;
  logic        underflow;

  assign nan = aligned[23];
  assign inf = aligned[22];
  assign sign = aligned[21];
  assign zero_sign = aligned[20];
  assign exponent_large = aligned[19:12];
  assign raw_sum = aligned[11:0];

  // Round for a leading one at bit 11, 10 or 9
  assign round_0 = raw_sum[3] & (|raw_sum[2:0] | raw_sum[4]);
  assign round_1 = raw_sum[2] & (|raw_sum[1:0] | raw_sum[3]);
  assign round_2 = raw_sum[1] & (raw_sum[0] | raw_sum[2]);
  assign rounded_0 = {1'b0, raw_sum[11:4]} + {8'd0, round_0};
  assign rounded_1 = {1'b0, raw_sum[10:3]} + {8'd0, round_1};
  assign rounded_2 = {1'b0, raw_sum[9:2]} + {8'd0, round_2};

  // Deeper leading one, exact
  always_comb begin
    leading_zeros = 4'd12;
    for (int i = 0; i < 12; i++) begin
      if (raw_sum[i]) begin
        leading_zeros = 4'(11 - i);
      end
    end
  end

  assign normalized = raw_sum << leading_zeros;

  // Exponent offset by 12 so that it stays positive
  assign exponent_offset = {2'b00, exponent_large} + 10'd12;

  always_comb begin
    if (raw_sum[11]) begin
      fraction = rounded_0[6:0];
      exponent_final = exponent_offset + 10'd1 + {9'd0, rounded_0[8]};
    end else if (raw_sum[10]) begin
      fraction = rounded_1[6:0];
      exponent_final = exponent_offset + {9'd0, rounded_1[8]};
    end else if (raw_sum[9]) begin
      fraction = rounded_2[6:0];
      exponent_final = exponent_offset - 10'd1 + {9'd0, rounded_2[8]};
    end else begin
      fraction = normalized[10:4];
      exponent_final = exponent_offset + 10'd1 - {6'd0, leading_zeros};
    end
  end

  assign overflow = exponent_final > 10'd266;
  assign underflow = exponent_final < 10'd13;

  // Result select
  always_comb begin
    if (nan) begin
      sum = 16'h7FC0;
    end else if (inf) begin
      sum = {sign, 8'hFF, 7'd0};
    end else if (raw_sum == 12'd0) begin
      sum = {zero_sign, 15'd0};
    end else if (underflow) begin
      sum = {sign, 15'd0};
    end else if (overflow) begin
      sum = {sign, 8'hFF, 7'd0};
    end else begin
      sum = {sign, 8'(exponent_final - 10'd12), fraction};
    end
  end

endmodule
