// Bit-exact reference model of the engine's arithmetic, from the plan.
package fpe_model_pkg;

  typedef logic [15:0] bf16_t;

  typedef struct packed {
    bf16_t x;
    bf16_t y;
    bf16_t z;
  } bf16_vector_t;

  typedef struct packed {
    logic signed [31:0] x;
    logic signed [31:0] y;
    logic signed [31:0] z;
  } position_t;

  typedef struct packed {
    logic [63:0] x;
    logic [63:0] y;
    logic [63:0] z;
    logic overflow_x;
    logic overflow_y;
    logic overflow_z;
  } result_t;

  localparam int NODE_BITS = 208;

  localparam bf16_t BF16_NAN = 16'h7FC0;
  localparam bf16_t BF16_ZERO = 16'h0000;
  localparam bf16_t BF16_HALF = 16'h3F00;
  localparam bf16_t BF16_THREE_HALVES = 16'h3FC0;
  localparam bf16_t BF16_FIVE_HALVES = 16'h4020;

  // Seed fractions, from model/seed_table.py; index {p, F[6:3]}
  localparam logic [6:0] SEED_TABLE [32] = '{
    7'h7C, 7'h75, 7'h6E, 7'h68, 7'h62, 7'h5D, 7'h58, 7'h53,
    7'h4F, 7'h4B, 7'h47, 7'h43, 7'h40, 7'h3D, 7'h39, 7'h36,
    7'h32, 7'h2D, 7'h28, 7'h24, 7'h20, 7'h1C, 7'h19, 7'h15,
    7'h12, 7'h0F, 7'h0D, 7'h0A, 7'h08, 7'h05, 7'h03, 7'h01
  };

  // Operand classes
  function automatic logic bf16_is_zero(bf16_t value);
    return value[14:7] == 8'd0;
  endfunction

  function automatic logic bf16_is_inf(bf16_t value);
    return value[14:7] == 8'hFF && value[6:0] == 7'd0;
  endfunction

  function automatic logic bf16_is_nan(bf16_t value);
    return value[14:7] == 8'hFF && value[6:0] != 7'd0;
  endfunction

  function automatic bf16_t bf16_inf(logic sign);
    return {sign, 8'hFF, 7'd0};
  endfunction

  function automatic bf16_t bf16_signed_zero(logic sign);
    return {sign, 15'd0};
  endfunction

  // Finite operand to double; flushed operands give a signed zero
  function automatic real bf16_to_real(bf16_t value);
    logic [63:0] bits;
    logic [10:0] exponent;
    if (bf16_is_zero(value)) begin
      bits = {value[15], 63'd0};
    end else begin
      exponent = 11'(value[14:7]) + 11'd896;
      bits = {value[15], exponent, value[6:0], 45'd0};
    end
    return $bitstoreal(bits);
  endfunction

  // Round a finite double to BF16: ties to even, unbounded exponent, then
  // overflow to infinity and flush below 2^-126. This and the other larger
  // functions are kept out of line in Verilator, which otherwise inlines them
  // at every call and takes many minutes to compile the testbench.
  function automatic bf16_t bf16_round(real value);
    /*verilator no_inline_task*/
    logic [63:0] bits;
    logic [18:0] kept;
    logic [44:0] rest;
    int exponent;
    bits = $realtobits(value);
    if (bits[62:0] == 63'd0) begin
      return bf16_signed_zero(bits[63]);
    end
    kept = {1'b0, bits[62:45]};
    rest = bits[44:0];
    if (rest > 45'h1000_0000_0000 || (rest == 45'h1000_0000_0000 && kept[0])) begin
      kept = kept + 19'd1;
    end
    exponent = int'(kept[18:7]) - 1023;
    if (exponent > 127) begin
      return bf16_inf(bits[63]);
    end
    if (exponent < -126) begin
      return bf16_signed_zero(bits[63]);
    end
    return {bits[63], 8'(exponent + 127), kept[6:0]};
  endfunction

  function automatic bf16_t bf16_neg(bf16_t value);
    return {~value[15], value[14:0]};
  endfunction

  function automatic bf16_t bf16_mul(bf16_t a, bf16_t b);
    /*verilator no_inline_task*/
    logic sign;
    sign = a[15] ^ b[15];
    if (bf16_is_nan(a) || bf16_is_nan(b)) begin
      return BF16_NAN;
    end
    if ((bf16_is_inf(a) && bf16_is_zero(b)) || (bf16_is_zero(a) && bf16_is_inf(b))) begin
      return BF16_NAN;
    end
    if (bf16_is_inf(a) || bf16_is_inf(b)) begin
      return bf16_inf(sign);
    end
    if (bf16_is_zero(a) || bf16_is_zero(b)) begin
      return bf16_signed_zero(sign);
    end
    return bf16_round(bf16_to_real(a) * bf16_to_real(b));
  endfunction

  function automatic bf16_t bf16_add(bf16_t a, bf16_t b);
    /*verilator no_inline_task*/
    real sum;
    if (bf16_is_nan(a) || bf16_is_nan(b)) begin
      return BF16_NAN;
    end
    if (bf16_is_inf(a) && bf16_is_inf(b) && a[15] != b[15]) begin
      return BF16_NAN;
    end
    if (bf16_is_inf(a)) begin
      return bf16_inf(a[15]);
    end
    if (bf16_is_inf(b)) begin
      return bf16_inf(b[15]);
    end
    if (bf16_is_zero(a) && bf16_is_zero(b)) begin
      return bf16_signed_zero(a[15] & b[15]);
    end

    // Exact cancellation gives +0 whatever the signs
    sum = bf16_to_real(a) + bf16_to_real(b);
    if (sum == 0.0) begin
      return BF16_ZERO;
    end
    return bf16_round(sum);
  endfunction

  function automatic bf16_t bf16_sub(bf16_t a, bf16_t b);
    return bf16_add(a, bf16_neg(b));
  endfunction

  // Displacement in LSB of 2^-16 to BF16
  function automatic bf16_t fixed_to_bf16(logic signed [32:0] displacement);
    /*verilator no_inline_task*/
    longint wide;
    if (displacement == 33'sd0) begin
      return BF16_ZERO;
    end
    wide = longint'(displacement);
    return bf16_round(real'(wide) / 65536.0);
  endfunction

  // Inverse square root
  function automatic bf16_t bf16_seed(bf16_t r2);
    logic odd;
    int seed_exponent;
    odd = ~r2[7];
    seed_exponent = 126 - (int'(r2[14:7]) - 127 - int'(odd)) / 2;
    return {1'b0, 8'(seed_exponent), SEED_TABLE[{odd, r2[6:3]}]};
  endfunction

  function automatic bf16_t bf16_rsqrt(bf16_t r2);
    /*verilator no_inline_task*/
    bf16_t seed;
    bf16_t half;
    bf16_t square;
    bf16_t error;
    bf16_t correction;
    if (bf16_is_zero(r2)) begin
      return BF16_ZERO;
    end
    if (bf16_is_nan(r2) || r2[15]) begin
      return BF16_NAN;
    end
    if (bf16_is_inf(r2)) begin
      return BF16_ZERO;
    end

    // Newton step
    seed = bf16_seed(r2);
    half = bf16_mul(r2, BF16_HALF);
    square = bf16_mul(seed, seed);
    error = bf16_mul(half, square);
    correction = bf16_sub(BF16_THREE_HALVES, error);
    return bf16_mul(seed, correction);
  endfunction

  // Node record fields
  function automatic logic [255:0] make_node(position_t position, bf16_t mass, bf16_t q_xx, bf16_t q_xy,
                                             bf16_t q_xz, bf16_t q_yy, bf16_t q_yz, bf16_t eps2);
    /*verilator no_inline_task*/
    logic [255:0] record;
    record = '0;
    record[31:0] = position.x;
    record[63:32] = position.y;
    record[95:64] = position.z;
    record[111:96] = mass;
    record[127:112] = q_xx;
    record[143:128] = q_xy;
    record[159:144] = q_xz;
    record[175:160] = q_yy;
    record[191:176] = q_yz;
    record[207:192] = eps2;
    return record;
  endfunction

  // One node on one target: the three BF16 terms a_k
  function automatic bf16_vector_t interaction(logic [NODE_BITS-1:0] node, position_t target);
    /*verilator no_inline_task*/
    bf16_t dx, dy, dz;
    bf16_t mass, q_xx, q_xy, q_xz, q_yy, q_yz, q_zz, eps2;
    bf16_t r2, rinv, w, g;
    bf16_t q_x, q_y, q_z, dqd;
    bf16_t c, m;
    bf16_vector_t term;

    // Fields
    mass = node[111:96];
    q_xx = node[127:112];
    q_xy = node[143:128];
    q_xz = node[159:144];
    q_yy = node[175:160];
    q_yz = node[191:176];
    eps2 = node[207:192];

    // Displacement
    dx = fixed_to_bf16(33'(signed'(node[31:0])) - 33'(target.x));
    dy = fixed_to_bf16(33'(signed'(node[63:32])) - 33'(target.y));
    dz = fixed_to_bf16(33'(signed'(node[95:64])) - 33'(target.z));

    // Distance and powers
    r2 = bf16_add(bf16_add(bf16_add(bf16_mul(dx, dx), bf16_mul(dy, dy)), bf16_mul(dz, dz)), eps2);
    rinv = bf16_rsqrt(r2);
    w = bf16_mul(rinv, rinv);
    g = bf16_mul(rinv, w);

    // Quadrupole contraction
    q_zz = bf16_neg(bf16_add(q_xx, q_yy));
    q_x = bf16_add(bf16_add(bf16_mul(q_xx, dx), bf16_mul(q_xy, dy)), bf16_mul(q_xz, dz));
    q_y = bf16_add(bf16_add(bf16_mul(q_xy, dx), bf16_mul(q_yy, dy)), bf16_mul(q_yz, dz));
    q_z = bf16_add(bf16_add(bf16_mul(q_xz, dx), bf16_mul(q_yz, dy)), bf16_mul(q_zz, dz));
    dqd = bf16_add(bf16_add(bf16_mul(dx, q_x), bf16_mul(dy, q_y)), bf16_mul(dz, q_z));

    // Combine
    c = bf16_mul(bf16_mul(BF16_FIVE_HALVES, bf16_mul(dqd, w)), w);
    m = bf16_add(mass, c);
    term.x = bf16_mul(g, bf16_sub(bf16_mul(m, dx), bf16_mul(w, q_x)));
    term.y = bf16_mul(g, bf16_sub(bf16_mul(m, dy), bf16_mul(w, q_y)));
    term.z = bf16_mul(g, bf16_sub(bf16_mul(m, dz), bf16_mul(w, q_z)));
    return term;
  endfunction

  // Term to 64-bit two's complement at 2^scale; no_fit for infinity, NaN
  // or a rounded magnitude outside the signed 64-bit range.
  function automatic void bf16_to_fixed(input bf16_t term, input logic signed [7:0] scale,
                                        output logic [63:0] fixed, output logic no_fit);
    /*verilator no_inline_task*/
    logic [7:0] significand;
    logic [64:0] magnitude;
    logic [8:0] remainder;
    logic [8:0] half;
    int shift;
    fixed = 64'd0;
    no_fit = 1'b0;
    if (bf16_is_nan(term) || bf16_is_inf(term)) begin
      no_fit = 1'b1;
      return;
    end
    if (bf16_is_zero(term)) begin
      return;
    end
    significand = {1'b1, term[6:0]};
    shift = int'(term[14:7]) - 127 - 7 + int'(scale);

    // Scale and round half to even
    if (shift > 56) begin
      no_fit = 1'b1;
      return;
    end
    if (shift >= 0) begin
      magnitude = 65'(significand) << shift;
    end else if (shift < -9) begin
      magnitude = 65'd0;
    end else begin
      magnitude = 65'(significand >> (-shift));
      remainder = 9'(significand) & ((9'd1 << (-shift)) - 9'd1);
      half = 9'd1 << (-shift - 1);
      if (remainder > half || (remainder == half && magnitude[0])) begin
        magnitude = magnitude + 65'd1;
      end
    end

    // Range
    if (term[15]) begin
      if (magnitude > 65'h0_8000_0000_0000_0000) begin
        no_fit = 1'b1;
        return;
      end
      fixed = 64'(-magnitude);
    end else begin
      if (magnitude > 65'h0_7FFF_FFFF_FFFF_FFFF) begin
        no_fit = 1'b1;
        return;
      end
      fixed = magnitude[63:0];
    end
  endfunction

  // One accumulator cycle: load on a pass's first term, else add with
  // wrap; the flag is sticky within the pass.
  function automatic void accumulate(input logic first, input logic [63:0] fixed, input logic no_fit,
                                     inout logic [63:0] sum, inout logic overflow);
    /*verilator no_inline_task*/
    logic [63:0] previous;
    logic [63:0] addend;
    logic [63:0] next;
    logic previous_overflow;
    previous = first ? 64'd0 : sum;
    previous_overflow = first ? 1'b0 : overflow;
    addend = no_fit ? 64'd0 : fixed;
    next = previous + addend;
    overflow = previous_overflow | no_fit | ((previous[63] == addend[63]) && (next[63] != previous[63]));
    sum = next;
  endfunction

  // A whole list on one target at one SCALE: one result
  function automatic result_t target_result(logic [NODE_BITS-1:0] nodes[$], position_t target,
                                            logic signed [7:0] scale);
    /*verilator no_inline_task*/
    result_t result;
    bf16_vector_t term;
    logic [63:0] fixed;
    logic no_fit;
    result = '0;
    foreach (nodes[index]) begin
      term = interaction(nodes[index], target);
      bf16_to_fixed(term.x, scale, fixed, no_fit);
      accumulate(index == 0, fixed, no_fit, result.x, result.overflow_x);
      bf16_to_fixed(term.y, scale, fixed, no_fit);
      accumulate(index == 0, fixed, no_fit, result.y, result.overflow_y);
      bf16_to_fixed(term.z, scale, fixed, no_fit);
      accumulate(index == 0, fixed, no_fit, result.z, result.overflow_z);
    end
    return result;
  endfunction

endpackage
