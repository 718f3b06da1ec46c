// BF16 term to 64-bit fixed point at 2^scale, rounded to nearest even. A
// negative term leaves as its ones' complement with negative set, and the
// accumulator adds negative as its carry-in. A term that does not fit, an
// infinity or a NaN gives overflow and a zero term.
module fpe_bf16_to_fix (
  input  logic [15:0] value,
  input  logic [7:0]  scale,
  output logic [63:0] term,
  output logic        negative,
  output logic        overflow
);

  logic        zero;
  logic        special;
  logic [9:0]  amount;
  logic        below;
  logic        beyond;
  logic        at_limit;
  logic [72:0] field;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [7:0]  low_rounded;
  logic [63:0] magnitude;
  logic        empty;

  // Operand classes
  assign zero = value[14:7] == 8'd0;
  assign special = value[14:7] == 8'hFF;

  // Left shift of the significand, with nine fraction bits below the point
  assign amount = {2'b00, value[14:7]} + {{2{scale[7]}}, scale} - 10'd125;
  assign below = amount[9];
  assign beyond = ~amount[9] & (amount > 10'd65);
  assign at_limit = amount == 10'd65;
  assign field = {65'd0, 1'b1, value[6:0]} << amount[6:0];

  // Rounding reaches only results below 2^8
  assign guard = field[8];
  assign sticky = |field[7:0];
  assign round_up = guard & (sticky | field[9]);
  assign low_rounded = field[16:9] + {7'd0, round_up};
  assign magnitude = {field[72:17], low_rounded};

  // Range: only -2^63 fits at the limit
  assign overflow = special | (~zero & (beyond | (at_limit & ~(value[15] & value[6:0] == 7'd0))));
  assign empty = zero | below | overflow;
  assign negative = ~empty & value[15];
  assign term = empty ? 64'd0 : magnitude ^ {64{value[15]}};

endmodule
