// Stimulus helpers for the engine testbench.
package fpe_tb_pkg;

  import fpe_model_pkg::*;

  // Register offsets
  localparam logic [4:0] REG_CTRL = 5'h00;
  localparam logic [4:0] REG_SCALE = 5'h04;
  localparam logic [4:0] REG_LIST_LEN = 5'h08;
  localparam logic [4:0] REG_STATUS = 5'h0C;
  localparam logic [4:0] REG_OVF = 5'h10;

  // STATUS bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_SYNC_PENDING = 6;
  localparam int STATUS_LIST_OVF = 8;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [4:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic error;
    logic [7:0] waits;
  } ahb_reply_t;

  typedef struct {
    logic [63:0] data;
    logic overflow;
    logic last;
    int group;
    int target;
    int component;
    int nodes;
  } expected_beat_t;

  // Deterministic generator (xorshift), the same in every simulator. Each
  // bench process has its own, so that the order in which a simulator runs
  // the processes of one time step does not change the stimulus.
  class random_source;

    longint unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9) ^ (64'(stream) << 32);
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(word());
      end
    endfunction

    function logic [31:0] word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function logic one_bit();
      logic [31:0] bits;
      bits = word();
      return bits[11];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(64'(word()) % span);
    endfunction

    function logic percent(int value);
      return range(0, 99) < value;
    endfunction

    function bf16_t bf16(int low_exponent, int high_exponent, logic allow_negative);
      logic [31:0] bits;
      bits = word();
      return {allow_negative & bits[31], 8'(range(low_exponent, high_exponent) + 127), bits[6:0]};
    endfunction

    // Position in units with 16 fraction bits
    function logic signed [31:0] position(int span_units);
      return 32'(range(-span_units * 256, span_units * 256)) <<< 8 | 32'(range(0, 255));
    endfunction

    function position_t target(int span_units);
      position_t result;
      result.x = position(span_units);
      result.y = position(span_units);
      result.z = position(span_units);
      return result;
    endfunction

    // A node of a tree walk: positive mass, small Q, some softening
    function logic [255:0] node(int span_units);
      return make_node(target(span_units), bf16(-4, 4, 1'b0), bf16(-6, 2, 1'b1), bf16(-6, 2, 1'b1),
                       bf16(-6, 2, 1'b1), bf16(-6, 2, 1'b1), bf16(-6, 2, 1'b1), bf16(-8, 0, 1'b0));
    endfunction

  endclass

  // The test sequence's own generator
  random_source test_random;

  function automatic void random_seed(int unsigned seed);
    test_random = new(seed, 0);
  endfunction

  function automatic logic [31:0] random_word();
    return test_random.word();
  endfunction

  function automatic logic random_bit();
    return test_random.one_bit();
  endfunction

  function automatic int random_range(int low, int high);
    return test_random.range(low, high);
  endfunction

  function automatic bf16_t random_positive_bf16(int low_exponent, int high_exponent);
    return test_random.bf16(low_exponent, high_exponent, 1'b0);
  endfunction

  function automatic logic random_percent(int percent);
    return test_random.percent(percent);
  endfunction

  function automatic position_t random_target(int span_units);
    return test_random.target(span_units);
  endfunction

  function automatic logic [255:0] random_node(int span_units);
    return test_random.node(span_units);
  endfunction

  // BF16 of sign * 1.fraction * 2^exponent
  function automatic bf16_t make_bf16(logic sign, int exponent, logic [6:0] fraction);
    return {sign, 8'(exponent + 127), fraction};
  endfunction

  // Position of a length in units
  function automatic logic signed [31:0] position_of(real units);
    return 32'(longint'(units * 65536.0));
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Double-precision evaluation of the same formula, for range checks
  function automatic real exact_term(logic [255:0] node, position_t target, int component);
    /*verilator no_inline_task*/
    real d[3];
    real q[3];
    real mass, q_xx, q_xy, q_xz, q_yy, q_yz, q_zz, eps2;
    real r2, rinv, dqd;
    mass = bf16_to_real(node[111:96]);
    q_xx = bf16_to_real(node[127:112]);
    q_xy = bf16_to_real(node[143:128]);
    q_xz = bf16_to_real(node[159:144]);
    q_yy = bf16_to_real(node[175:160]);
    q_yz = bf16_to_real(node[191:176]);
    eps2 = bf16_to_real(node[207:192]);
    q_zz = -(q_xx + q_yy);
    d[0] = real'(longint'(signed'(node[31:0])) - longint'(target.x)) / 65536.0;
    d[1] = real'(longint'(signed'(node[63:32])) - longint'(target.y)) / 65536.0;
    d[2] = real'(longint'(signed'(node[95:64])) - longint'(target.z)) / 65536.0;
    q[0] = q_xx * d[0] + q_xy * d[1] + q_xz * d[2];
    q[1] = q_xy * d[0] + q_yy * d[1] + q_yz * d[2];
    q[2] = q_xz * d[0] + q_yz * d[1] + q_zz * d[2];
    dqd = d[0] * q[0] + d[1] * q[1] + d[2] * q[2];
    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2] + eps2;
    if (r2 == 0.0) begin
      return 0.0;
    end
    rinv = 1.0 / $sqrt(r2);
    return (mass * rinv ** 3 + 2.5 * dqd * rinv ** 7) * d[component] - rinv ** 5 * q[component];
  endfunction

  // Size of the largest of the formula's parts, the yardstick for its error
  function automatic real term_magnitude(logic [255:0] node, position_t target, int component);
    /*verilator no_inline_task*/
    real d[3];
    real r2, rinv, mass, eps2, q_norm;
    mass = bf16_to_real(node[111:96]);
    eps2 = bf16_to_real(node[207:192]);
    q_norm = 0.0;
    for (int index = 0; index < 5; index++) begin
      q_norm += absolute(bf16_to_real(node[112 + 16 * index +: 16]));
    end
    d[0] = real'(longint'(signed'(node[31:0])) - longint'(target.x)) / 65536.0;
    d[1] = real'(longint'(signed'(node[63:32])) - longint'(target.y)) / 65536.0;
    d[2] = real'(longint'(signed'(node[95:64])) - longint'(target.z)) / 65536.0;
    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2] + eps2;
    if (r2 == 0.0) begin
      return 0.0;
    end
    rinv = 1.0 / $sqrt(r2);
    return ((absolute(mass) * rinv ** 3 + 2.5 * 2.0 * q_norm * r2 * rinv ** 7) * $sqrt(r2)
            + 2.0 * q_norm * $sqrt(r2) * rinv ** 5);
  endfunction

endpackage
