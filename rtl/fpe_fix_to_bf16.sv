// Signed 33-bit displacement, as sign and magnitude in LSB of 2^-16, to BF16
module fpe_fix_to_bf16 (
  input  logic        negative,
  input  logic [32:0] magnitude,
  output logic [15:0] value
);

  logic [5:0]  leading_zeros;
  logic [32:0] normalized;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [8:0]  rounded;
  logic [7:0]  exponent;

  // Leading zeros
  always_comb begin
    leading_zeros = 6'd33;
    for (int i = 0; i < 33; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 6'(32 - i);
      end
    end
  end

  // Normalize and round
  assign normalized = magnitude << leading_zeros;
  assign guard = normalized[24];
  assign sticky = |normalized[23:0];
  assign round_up = guard & (sticky | normalized[25]);
  assign rounded = {1'b0, normalized[32:25]} + {8'd0, round_up};

  // Bit 32 weighs 2^16, so the exponent field is 143 less the shift
  assign exponent = 8'd143 - {2'b00, leading_zeros} + {7'd0, rounded[8]};

  assign value = magnitude == 33'd0 ? 16'h0000 : {negative, exponent, rounded[6:0]};

endmodule
