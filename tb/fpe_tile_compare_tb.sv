// Comparison bench of two tile RTL versions at the ports. The tile under
// test (fpe_tile) and a reference tile built from release 1.5's RTL with its
// modules renamed (fpe_tile_release15) run on the same inputs, and every
// output port is compared at every falling edge of ck_core.
//
// A run is a sequence of segments. A segment starts either with a reset or
// from a random state that the bench draws and deposits into both tiles. The
// reference's displacement lines hold exponent bit 6 of each axis, which the
// tile under test does not store: the deposit sets it from bit 5 of the same
// entry. The displacement register of fpe_displace gets a value with bit 6
// equal to bit 5 in both, since no node can form another one. Within a
// segment the scan mode changes at random among func, capture and shift.
//
// Options: +seed=N, +start=reset|random|both, +segments=N, +cycles=N.
`timescale 1ns/1ps

module fpe_tile_compare_tb;

  localparam real PERIOD_NS = 7.5;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam int MAX_ERRORS = 10;
  localparam bit [47:0] DISPLACEMENT_STORED = {3{16'hDFFF}};

  typedef enum int {MODE_FUNC, MODE_CAPTURE, MODE_SHIFT} mode_t;

  // ------------------------------------------------------------------
  // Ports, shared inputs

  logic         ck_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         nd_valid = 1'b0;
  logic         nd_first = 1'b0;
  logic         nd_last = 1'b0;
  logic [207:0] nd_data = '0;
  logic         tl_valid = 1'b0;
  logic [1:0]   tl_word = '0;
  logic [31:0]  tl_data = '0;
  logic         rs_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = '0;

  logic         rs_valid_new, rs_valid_old;
  logic [63:0]  rs_data_new, rs_data_old;
  logic         rs_last_new, rs_last_old;
  logic         rs_ovf_new, rs_ovf_old;
  logic [3:0]   scan_out_new, scan_out_old;

  fpe_tile tile_new (
    .ck_core   (ck_core),
    .rst_n     (rst_n),
    .nd_valid  (nd_valid),
    .nd_first  (nd_first),
    .nd_last   (nd_last),
    .nd_data   (nd_data),
    .tl_valid  (tl_valid),
    .tl_word   (tl_word),
    .tl_data   (tl_data),
    .rs_valid  (rs_valid_new),
    .rs_ready  (rs_ready),
    .rs_data   (rs_data_new),
    .rs_last   (rs_last_new),
    .rs_ovf    (rs_ovf_new),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out_new)
  );

  fpe_tile_release15 tile_old (
    .ck_core   (ck_core),
    .rst_n     (rst_n),
    .nd_valid  (nd_valid),
    .nd_first  (nd_first),
    .nd_last   (nd_last),
    .nd_data   (nd_data),
    .tl_valid  (tl_valid),
    .tl_word   (tl_word),
    .tl_data   (tl_data),
    .rs_valid  (rs_valid_old),
    .rs_ready  (rs_ready),
    .rs_data   (rs_data_old),
    .rs_last   (rs_last_old),
    .rs_ovf    (rs_ovf_old),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out_old)
  );

  // ------------------------------------------------------------------
  // Reporting

  int error_count = 0;
  int port_mismatches = 0;
  int internal_mismatches = 0;
  int invariant_misses = 0;
  int unknown_outputs = 0;
  int unknown_after_reset = 0;

  // The first few failures of each kind are printed
  function automatic void fail(string message, int kind_count = 1);
    error_count++;
    if (kind_count <= MAX_ERRORS) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Random sources: one for the start states, one for the traffic

  int state_seed;
  int traffic_seed;

  function automatic logic [31:0] traffic_word();
    return 32'($random(traffic_seed));
  endfunction

  function automatic int traffic_range(int low, int high);
    return low + int'({1'b0, traffic_word()} % (high - low + 1));
  endfunction

  function automatic logic traffic_percent(int percent);
    return traffic_range(0, 99) < percent;
  endfunction

  // Exponent bit 6 of each axis set from bit 5
  function automatic logic [47:0] restored(logic [47:0] value);
    logic [47:0] result;
    result = value;
    for (int axis = 0; axis < 3; axis++) begin
      result[16*axis+13] = value[16*axis+12];
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Random start state

  logic [255:0] state_draw;
  logic [47:0]  displacement_draw;
  longint       state_bits;

  task automatic draw_state();
    for (int word = 0; word < 8; word++) begin
      state_draw[32*word +: 32] = 32'($random(state_seed));
    end
  endtask

  // The same value in both tiles
`define SAME(path) \
    begin \
      draw_state(); \
      force tile_new.path = state_draw; \
      force tile_old.path = state_draw; \
      release tile_new.path; \
      release tile_old.path; \
      state_bits += $bits(tile_new.path); \
    end

  // A displacement entry: bit 6 of each axis absent in the tile under test,
  // equal to bit 5 in the reference. The tile under test's entries have a
  // continuous writer on bit 6 and take no force, so they are written
  // directly; the simulator warns of a second writer there.
`define DISPLACEMENT(path) \
    begin \
      draw_state(); \
      displacement_draw = state_draw[47:0]; \
      tile_new.path = displacement_draw & DISPLACEMENT_STORED; \
      force tile_old.path = restored(displacement_draw); \
      release tile_old.path; \
      state_bits += 45; \
    end

  // A chosen value in both
`define RULE(path, value) \
    begin \
      force tile_new.path = value; \
      force tile_old.path = value; \
      release tile_new.path; \
      release tile_old.path; \
    end

  task automatic deposit_state();
    state_bits = 0;
    // Tile: control, input stage, delay lines
    `SAME(valid)
    `SAME(first)
    `SAME(last)
    `SAME(node_position)
    `SAME(mass_0)
    `SAME(quadrupole)
    `SAME(eps2_0)
    `SAME(u_mass_delay.g_ring.pointer)
    `SAME(u_mass_delay.data_out)
    `SAME(u_eps2_delay.g_ring.pointer)
    `SAME(u_eps2_delay.data_out)
    `DISPLACEMENT(u_displacement_delay_2.data_out)
    `SAME(u_displacement_delay_8.g_ring.pointer)
    `DISPLACEMENT(u_displacement_delay_8.data_out)
    `SAME(u_displacement_delay_18.g_ring.pointer)
    `DISPLACEMENT(u_displacement_delay_18.data_out)
    `SAME(u_mass_delay.g_ring.g_entry[0].held)
    `SAME(u_mass_delay.g_ring.g_entry[1].held)
    `SAME(u_mass_delay.g_ring.g_entry[2].held)
    `SAME(u_mass_delay.g_ring.g_entry[3].held)
    `SAME(u_mass_delay.g_ring.g_entry[4].held)
    `SAME(u_mass_delay.g_ring.g_entry[5].held)
    `SAME(u_mass_delay.g_ring.g_entry[6].held)
    `SAME(u_mass_delay.g_ring.g_entry[7].held)
    `SAME(u_mass_delay.g_ring.g_entry[8].held)
    `SAME(u_mass_delay.g_ring.g_entry[9].held)
    `SAME(u_mass_delay.g_ring.g_entry[10].held)
    `SAME(u_mass_delay.g_ring.g_entry[11].held)
    `SAME(u_mass_delay.g_ring.g_entry[12].held)
    `SAME(u_mass_delay.g_ring.g_entry[13].held)
    `SAME(u_mass_delay.g_ring.g_entry[14].held)
    `SAME(u_eps2_delay.g_ring.g_entry[0].held)
    `SAME(u_eps2_delay.g_ring.g_entry[1].held)
    `SAME(u_eps2_delay.g_ring.g_entry[2].held)
    `SAME(u_eps2_delay.g_ring.g_entry[3].held)
    `SAME(u_eps2_delay.g_ring.g_entry[4].held)
    `DISPLACEMENT(u_displacement_delay_8.g_ring.g_entry[0].held)
    `DISPLACEMENT(u_displacement_delay_8.g_ring.g_entry[1].held)
    `DISPLACEMENT(u_displacement_delay_8.g_ring.g_entry[2].held)
    `DISPLACEMENT(u_displacement_delay_8.g_ring.g_entry[3].held)
    `DISPLACEMENT(u_displacement_delay_8.g_ring.g_entry[4].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[0].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[1].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[2].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[3].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[4].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[5].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[6].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[7].held)
    `DISPLACEMENT(u_displacement_delay_18.g_ring.g_entry[8].held)
    `SAME(u_quad.u_q_delay.g_ring.g_entry[0].held)
    `SAME(u_quad.u_q_delay.g_ring.g_entry[1].held)
    `SAME(u_quad.u_q_delay.g_ring.g_entry[2].held)
    `SAME(u_quad.u_q_delay.g_ring.g_entry[3].held)
    `SAME(u_combine.u_wq_delay.g_ring.g_entry[0].held)
    `SAME(u_combine.u_wq_delay.g_ring.g_entry[1].held)
    `SAME(u_combine.u_wq_delay.g_ring.g_entry[2].held)
    `SAME(u_combine.u_wq_delay.g_ring.g_entry[3].held)
    `SAME(u_combine.u_g_delay.g_ring.g_entry[0].held)
    `SAME(u_combine.u_g_delay.g_ring.g_entry[1].held)
    `SAME(u_combine.u_g_delay.g_ring.g_entry[2].held)
    `SAME(u_combine.u_g_delay.g_ring.g_entry[3].held)
    `SAME(u_combine.u_g_delay.g_ring.g_entry[4].held)
    `SAME(u_combine.u_g_delay.g_ring.g_entry[5].held)
    // Displacement register: a value that a node can form
    draw_state();
    displacement_draw = restored(state_draw[47:0]);
    force tile_new.u_displace.displacement = displacement_draw;
    force tile_old.u_displace.displacement = displacement_draw;
    release tile_new.u_displace.displacement;
    release tile_old.u_displace.displacement;
    state_bits += 45;
    // Inverse square root
    `SAME(u_rsqrt.square[0])
    `SAME(u_rsqrt.square[1])
    `SAME(u_rsqrt.square[2])
    `SAME(u_rsqrt.xy_aligned)
    `SAME(u_rsqrt.square_z_3)
    `SAME(u_rsqrt.xy_sum)
    `SAME(u_rsqrt.square_z_4)
    `SAME(u_rsqrt.xyz_aligned)
    `SAME(u_rsqrt.xyz_sum)
    `SAME(u_rsqrt.r2_aligned)
    `SAME(u_rsqrt.r2)
    `SAME(u_rsqrt.error)
    `SAME(u_rsqrt.seed_9)
    `SAME(u_rsqrt.result_zero_9)
    `SAME(u_rsqrt.result_nan_9)
    `SAME(u_rsqrt.correction_aligned)
    `SAME(u_rsqrt.seed_10)
    `SAME(u_rsqrt.result_zero_10)
    `SAME(u_rsqrt.result_nan_10)
    `SAME(u_rsqrt.correction)
    `SAME(u_rsqrt.seed_11)
    `SAME(u_rsqrt.result_zero_11)
    `SAME(u_rsqrt.result_nan_11)
    `SAME(u_rsqrt.rinv)
    `SAME(u_rsqrt.w)
    `SAME(u_rsqrt.rinv_13)
    `SAME(u_rsqrt.g)
    // Quadrupole contraction
    `SAME(u_quad.zz_aligned)
    `SAME(u_quad.quadrupole_1)
    `SAME(u_quad.q_zz)
    `SAME(u_quad.q_xz_2)
    `SAME(u_quad.q_yz_2)
    for (int row = 0; row < 3; row++) begin
      case (row)
        0: begin
          `SAME(u_quad.first_product[0]) `SAME(u_quad.second_product[0]) `SAME(u_quad.pair_aligned[0])
          `SAME(u_quad.third_3[0]) `SAME(u_quad.third_4[0]) `SAME(u_quad.pair_sum[0]) `SAME(u_quad.row_aligned[0])
          `SAME(u_quad.q_6[0]) `SAME(u_quad.q_7[0]) `SAME(u_quad.q_8[0]) `SAME(u_quad.dq[0])
        end
        1: begin
          `SAME(u_quad.first_product[1]) `SAME(u_quad.second_product[1]) `SAME(u_quad.pair_aligned[1])
          `SAME(u_quad.third_3[1]) `SAME(u_quad.third_4[1]) `SAME(u_quad.pair_sum[1]) `SAME(u_quad.row_aligned[1])
          `SAME(u_quad.q_6[1]) `SAME(u_quad.q_7[1]) `SAME(u_quad.q_8[1]) `SAME(u_quad.dq[1])
        end
        default: begin
          `SAME(u_quad.first_product[2]) `SAME(u_quad.second_product[2]) `SAME(u_quad.pair_aligned[2])
          `SAME(u_quad.third_3[2]) `SAME(u_quad.third_4[2]) `SAME(u_quad.pair_sum[2]) `SAME(u_quad.row_aligned[2])
          `SAME(u_quad.q_6[2]) `SAME(u_quad.q_7[2]) `SAME(u_quad.q_8[2]) `SAME(u_quad.dq[2])
        end
      endcase
    end
    `SAME(u_quad.u_q_delay.g_ring.pointer)
    `SAME(u_quad.u_q_delay.data_out)
    `SAME(u_quad.dq_xy_aligned)
    `SAME(u_quad.dq_z_10)
    `SAME(u_quad.dq_xy_sum)
    `SAME(u_quad.dq_z_11)
    `SAME(u_quad.dqd_aligned)
    `SAME(u_quad.dqd)
    // Combination
    `SAME(u_combine.dqd_w)
    `SAME(u_combine.wq_14[0])
    `SAME(u_combine.wq_14[1])
    `SAME(u_combine.wq_14[2])
    `SAME(u_combine.w_14)
    `SAME(u_combine.u_wq_delay.g_ring.pointer)
    `SAME(u_combine.u_wq_delay.data_out)
    `SAME(u_combine.u_g_delay.g_ring.pointer)
    `SAME(u_combine.u_g_delay.data_out)
    `SAME(u_combine.scaled)
    `SAME(u_combine.w_15)
    `SAME(u_combine.c)
    `SAME(u_combine.m_aligned)
    `SAME(u_combine.m)
    `SAME(u_combine.md[0])
    `SAME(u_combine.md[1])
    `SAME(u_combine.md[2])
    `SAME(u_combine.f_aligned[0])
    `SAME(u_combine.f_aligned[1])
    `SAME(u_combine.f_aligned[2])
    `SAME(u_combine.f[0])
    `SAME(u_combine.f[1])
    `SAME(u_combine.f[2])
    `SAME(u_combine.acceleration)
    // Targets, SCALE entries, accumulators and result slots
    `SAME(u_accum.g_shadow[0].position)
    `SAME(u_accum.g_shadow[1].position)
    `SAME(u_accum.g_shadow[2].position)
    `SAME(u_accum.shadow_scale)
    `SAME(u_accum.shadow_loaded)
    `SAME(u_accum.target_position)
    `SAME(u_accum.active_loaded)
    `SAME(u_accum.g_scale[0].value)
    `SAME(u_accum.g_scale[1].value)
    `SAME(u_accum.scale_write_index)
    `SAME(u_accum.scale_read_index)
    `SAME(u_accum.g_component[0].term)
    `SAME(u_accum.g_component[0].negative)
    `SAME(u_accum.g_component[0].term_overflow)
    `SAME(u_accum.g_component[0].accumulator)
    `SAME(u_accum.g_component[0].overflow)
    `SAME(u_accum.g_component[1].term)
    `SAME(u_accum.g_component[1].negative)
    `SAME(u_accum.g_component[1].term_overflow)
    `SAME(u_accum.g_component[1].accumulator)
    `SAME(u_accum.g_component[1].overflow)
    `SAME(u_accum.g_component[2].term)
    `SAME(u_accum.g_component[2].negative)
    `SAME(u_accum.g_component[2].term_overflow)
    `SAME(u_accum.g_component[2].accumulator)
    `SAME(u_accum.g_component[2].overflow)
    `SAME(u_accum.done)
    `SAME(u_accum.g_slot[0].g_held[0].sum_held)
    `SAME(u_accum.g_slot[0].g_held[1].sum_held)
    `SAME(u_accum.g_slot[0].g_held[2].sum_held)
    `SAME(u_accum.g_slot[0].overflow_held)
    `SAME(u_accum.g_slot[1].g_held[0].sum_held)
    `SAME(u_accum.g_slot[1].g_held[1].sum_held)
    `SAME(u_accum.g_slot[1].g_held[2].sum_held)
    `SAME(u_accum.g_slot[1].overflow_held)
    `SAME(u_accum.write_index)
    `SAME(u_accum.read_index)
    `SAME(u_accum.beat)
    `SAME(u_accum.slot_full)
    keep_slot_rule();
  endtask

  // The drawn result slots and pass ends within the top's rule: at most one
  // slot full, the oldest one, and pass ends in the pipe (done and the last
  // bits) no more than the free slots. Every second state or so has a full
  // pipe with one pass end near its input, so that the drawn contents of
  // every stage reach a result.
  logic        rule_write_index;
  logic        rule_full;
  logic        rule_done;
  logic [23:0] rule_last;
  logic [23:0] rule_valid;
  logic [23:0] rule_first;

  task automatic keep_slot_rule();
    int ends;
    draw_state();
    rule_write_index = state_draw[0];
    rule_full = state_draw[1];
    rule_done = state_draw[2];
    ends = 2 - int'(rule_full) - int'(rule_done);
    rule_last = '0;
    rule_valid = tile_new.valid;
    rule_first = tile_new.first;
    if (state_draw[40]) begin
      rule_done = 1'b0;
      rule_valid = '1;
      rule_last[state_draw[48 +: 8] % 4] = 1'b1;
      if (state_draw[41]) begin
        rule_first = '0;
      end
    end else begin
      for (int pass_end = 0; pass_end < ends; pass_end++) begin
        if (state_draw[8 + pass_end]) begin
          rule_last[state_draw[16 + 8*pass_end +: 8] % 24] = 1'b1;
        end
      end
    end
    `RULE(u_accum.write_index, rule_write_index)
    `RULE(u_accum.read_index, rule_full ? !rule_write_index : rule_write_index)
    `RULE(u_accum.slot_full, rule_full ? (rule_write_index ? 2'b01 : 2'b10) : 2'b00)
    `RULE(u_accum.beat, 2'(state_draw[4 +: 2] % 3))
    `RULE(u_accum.done, rule_done)
    `RULE(last, rule_last)
    `RULE(valid, rule_valid)
    `RULE(first, rule_first)
  endtask

`undef SAME
`undef RULE

  // The deposit as it landed: the displacement lines mapped, and a sample
  // of the other registers alike and known in both
  int deposit_misses = 0;

`define MAPPED(path) \
    if ($isunknown(tile_new.path) || (tile_new.path & ~DISPLACEMENT_STORED) !== 48'd0 \
        || tile_old.path !== restored(tile_new.path)) begin \
      deposit_misses++; \
      fail($sformatf("deposit of %s: %h against %h", `"path`", tile_new.path, tile_old.path), deposit_misses); \
    end
`define ALIKE(path) \
    if ($isunknown(tile_new.path) || tile_new.path !== tile_old.path) begin \
      deposit_misses++; \
      fail($sformatf("deposit of %s: %h against %h", `"path`", tile_new.path, tile_old.path), deposit_misses); \
    end

  task automatic check_deposit();
    `MAPPED(u_displacement_delay_2.data_out)
    `MAPPED(u_displacement_delay_8.data_out)
    `MAPPED(u_displacement_delay_18.data_out)
    `MAPPED(u_displacement_delay_8.g_ring.g_entry[0].held)
    `MAPPED(u_displacement_delay_8.g_ring.g_entry[1].held)
    `MAPPED(u_displacement_delay_8.g_ring.g_entry[2].held)
    `MAPPED(u_displacement_delay_8.g_ring.g_entry[3].held)
    `MAPPED(u_displacement_delay_8.g_ring.g_entry[4].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[0].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[1].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[2].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[3].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[4].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[5].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[6].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[7].held)
    `MAPPED(u_displacement_delay_18.g_ring.g_entry[8].held)
    `ALIKE(u_displace.displacement)
    `ALIKE(node_position)
    `ALIKE(u_mass_delay.g_ring.g_entry[14].held)
    `ALIKE(u_rsqrt.square[2])
    `ALIKE(u_quad.dq[1])
    `ALIKE(u_quad.u_q_delay.g_ring.g_entry[3].held)
    `ALIKE(u_combine.f[0])
    `ALIKE(u_combine.u_g_delay.g_ring.g_entry[5].held)
    `ALIKE(u_accum.g_component[2].accumulator)
    `ALIKE(u_accum.g_slot[1].g_held[2].sum_held)
    `ALIKE(u_accum.slot_full)
    `ALIKE(last)
  endtask

`undef MAPPED
`undef ALIKE
`undef DISPLACEMENT

  // ------------------------------------------------------------------
  // Traffic: targets, nodes in passes and the result sink. The top's rule
  // is kept: a pass opens only while fewer than two passes of loaded
  // targets have results outstanding.

  int          in_flight;
  logic        shadow_loaded_model;
  logic [31:0] shadow_model [3];
  logic [31:0] active_target [3];
  logic        in_pass;
  int          nodes_left;
  int          quiet_cycles;
  int          reset_cycles;
  logic [33:0] load_queue [$];
  int          ready_percent;
  int          gap_percent;
  int          load_percent;
  mode_t       mode;

  function automatic logic [31:0] target_coordinate();
    case (traffic_range(0, 5))
      0: return 32'h7FFF_FFFF;
      1: return 32'h8000_0000;
      2: return 32'h0000_0000;
      3: return 32'(traffic_range(-(1 << 20), 1 << 20));
      default: return traffic_word();
    endcase
  endfunction

  // Node coordinate against the pass's target: zero, the limits, steps of
  // 2^k and 2^k - 1 that reach every exponent, small and random offsets
  function automatic logic [31:0] node_coordinate(logic [31:0] target);
    int bit_index;
    logic [31:0] step;
    case (traffic_range(0, 9))
      0, 1: return target;
      2: return 32'h7FFF_FFFF;
      3: return 32'h8000_0000;
      4, 5: begin
        bit_index = traffic_range(0, 31);
        step = (32'd1 << bit_index) - 32'(traffic_range(0, 1));
        return traffic_percent(50) ? target + step : target - step;
      end
      6: return target + 32'(traffic_range(-3, 3));
      default: return traffic_word();
    endcase
  endfunction

  function automatic logic [15:0] field_value();
    case (traffic_range(0, 9))
      0: return 16'h0000;
      1: return {traffic_word()[0], 8'hFF, traffic_percent(50) ? 7'd0 : 7'(traffic_range(1, 127))};
      2: return {traffic_word()[0], 8'h00, 7'(traffic_word())};
      3, 4, 5: return {traffic_word()[0], 8'(traffic_range(110, 140)), 7'(traffic_word())};
      default: return 16'(traffic_word());
    endcase
  endfunction

  function automatic logic [207:0] node_record();
    logic [207:0] record;
    logic all_equal;
    all_equal = traffic_percent(8);
    for (int axis = 0; axis < 3; axis++) begin
      record[32*axis +: 32] = all_equal ? active_target[axis] : node_coordinate(active_target[axis]);
    end
    for (int field = 0; field < 7; field++) begin
      record[96 + 16*field +: 16] = field_value();
    end
    return record;
  endfunction

  // The next pass's target: some words, each at most once, then word 3
  // except now and then
  task automatic plan_target_load();
    int order [3];
    order = '{0, 1, 2};
    order.shuffle();
    foreach (order[index]) begin
      if (traffic_percent(85)) begin
        load_queue.push_back({2'(order[index]), target_coordinate()});
      end
    end
    if (traffic_percent(95)) begin
      load_queue.push_back({2'd3, traffic_word()});
    end
  endtask

  task automatic traffic_restart(int quiet);
    in_flight = 0;
    shadow_loaded_model = 1'b0;
    in_pass = 1'b0;
    nodes_left = 0;
    quiet_cycles = quiet;
    load_queue.delete();
    plan_target_load();
  endtask

  task automatic choose_mode();
    mode = mode_t'(traffic_range(0, 2));
  endtask

  // Inputs for the next cycle, just after the rising edge
  task automatic drive_cycle();
    logic [33:0] load;
    rs_ready = traffic_percent(ready_percent);
    scan_in = 4'(traffic_word());
    scan_mode = mode != MODE_FUNC;
    scan_en = mode == MODE_SHIFT;
    nd_valid = 1'b0;
    nd_first = 1'b0;
    nd_last = 1'b0;
    nd_data = {traffic_word(), traffic_word(), traffic_word(), traffic_word(), traffic_word(), traffic_word(),
               traffic_word()};
    tl_valid = 1'b0;
    tl_word = 2'(traffic_word());
    tl_data = traffic_word();
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
      return;
    end
    rst_n = 1'b1;
    if (quiet_cycles > 0) begin
      quiet_cycles--;
      return;
    end
    // Target words, queued or now and then a stray one
    if (load_queue.size() > 0 && traffic_percent(load_percent)) begin
      load = load_queue.pop_front();
      tl_valid = 1'b1;
      tl_word = load[33:32];
      tl_data = load[31:0];
    end else if (load_queue.size() == 0 && traffic_percent(2)) begin
      tl_valid = 1'b1;
      tl_word = 2'(traffic_range(0, 2));
      tl_data = target_coordinate();
    end
    // Nodes
    if (!in_pass && in_flight < 2 && load_queue.size() == 0 && traffic_percent(60)) begin
      in_pass = 1'b1;
      nodes_left = traffic_percent(10) ? 1 : traffic_range(1, 40);
      nd_first = 1'b1;
      active_target = shadow_model;
      if (shadow_loaded_model) begin
        in_flight++;
      end
      shadow_loaded_model = 1'b0;
      plan_target_load();
    end
    if (in_pass && (nd_first || !traffic_percent(gap_percent))) begin
      nd_valid = 1'b1;
      nd_data = node_record();
      nodes_left--;
      if (nodes_left == 0) begin
        nd_last = 1'b1;
        in_pass = 1'b0;
      end
    end
    // The model of the shadow target, after the pass's transfer
    if (tl_valid) begin
      if (tl_word == 2'd3) begin
        shadow_loaded_model = 1'b1;
      end else begin
        shadow_model[tl_word] = tl_data;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Comparison at every falling edge

  logic        comparing = 1'b0;
  logic        random_segment = 1'b0;
  longint      cycles_compared = 0;
  longint      mode_cycles [3] = '{0, 0, 0};
  longint      random_cycles = 0;
  longint      reset_segment_cycles = 0;
  longint      beats_taken = 0;
  longint      nonzero_beats = 0;
  longint      nodes_seen = 0;
  longint      zero_displacements = 0;
  logic        exponent_seen [256];

  always @(negedge ck_core) begin
    if (comparing) begin
      cycles_compared++;
      mode_cycles[mode]++;
      if (random_segment) begin
        random_cycles++;
      end else begin
        reset_segment_cycles++;
      end
      if ({rs_valid_new, rs_data_new, rs_last_new, rs_ovf_new, scan_out_new}
          !== {rs_valid_old, rs_data_old, rs_last_old, rs_ovf_old, scan_out_old}) begin
        port_mismatches++;
        fail($sformatf("ports differ in %s: rs_valid %b/%b rs_data %h/%h rs_last %b/%b rs_ovf %b/%b scan_out %h/%h",
                       mode.name(), rs_valid_new, rs_valid_old, rs_data_new, rs_data_old, rs_last_new, rs_last_old,
                       rs_ovf_new, rs_ovf_old, scan_out_new, scan_out_old), port_mismatches);
      end
      // After a reset the unreset pipeline registers stay unknown until a
      // node or a shift cycle loads them, and shift carries them into the
      // result slots; a drawn state leaves nothing unknown
      if ($isunknown({rs_valid_new, rs_data_new, rs_last_new, rs_ovf_new, scan_out_new}) && !random_segment) begin
        unknown_after_reset++;
      end
      if ($isunknown({rs_valid_new, rs_data_new, rs_last_new, rs_ovf_new, scan_out_new}) && random_segment) begin
        unknown_outputs++;
        fail($sformatf("unknown output: rs_valid %b rs_data %h rs_last %b rs_ovf %b", rs_valid_new, rs_data_new,
                       rs_last_new, rs_ovf_new), unknown_outputs);
      end
      // The restored lines against the stored ones, inside the tiles
      if ({tile_new.displacement_2, tile_new.displacement_8, tile_new.displacement_18}
          !== {tile_old.displacement_2, tile_old.displacement_8, tile_old.displacement_18}) begin
        internal_mismatches++;
        fail($sformatf("displacement lines differ: %h %h %h against %h %h %h", tile_new.displacement_2,
                       tile_new.displacement_8, tile_new.displacement_18, tile_old.displacement_2,
                       tile_old.displacement_8, tile_old.displacement_18), internal_mismatches);
      end
      // The premise: exponent bit 6 equals bit 5 in every formed displacement
      if (!$isunknown(tile_new.displacement_1)
          && tile_new.displacement_1 !== restored(tile_new.displacement_1)) begin
        invariant_misses++;
        fail($sformatf("displacement %h has exponent bit 6 unlike bit 5", tile_new.displacement_1), invariant_misses);
      end
      if (tile_new.valid[1] === 1'b1 && !$isunknown(tile_new.displacement_1)) begin
        nodes_seen++;
        for (int axis = 0; axis < 3; axis++) begin
          exponent_seen[tile_new.displacement_1[16*axis+7 +: 8]] = 1'b1;
        end
        if (tile_new.displacement_1 == 48'd0) begin
          zero_displacements++;
        end
      end
      if (rs_valid_new === 1'b1 && rs_ready) begin
        beats_taken++;
        if (rs_data_new != 64'd0) begin
          nonzero_beats++;
        end
        if (rs_last_new === 1'b1 && in_flight > 0) begin
          in_flight--;
        end
      end
    end
  end

  always begin
    #(PERIOD_NS / 2.0);
    ck_core = ~ck_core;
  end

  // ------------------------------------------------------------------
  // Segments

  int seed;
  int segments;
  int segment_cycles;
  string start;
  int states_drawn = 0;
  int reset_starts = 0;
  int mode_changes = 0;
  int resets_inside = 0;

  task automatic run_segment(logic from_random, int cycles);
    ready_percent = traffic_percent(30) ? 100 : traffic_range(10, 90);
    gap_percent = traffic_percent(40) ? 0 : traffic_range(5, 50);
    load_percent = traffic_percent(50) ? 100 : traffic_range(30, 90);
    choose_mode();
    @(negedge ck_core);
    #1;
    random_segment = from_random;
    if (from_random) begin
      // Deposited while ck_core is low; the tile's results of the drawn
      // state drain before the first pass, whose target is loaded anew
      deposit_state();
      #0.1;
      check_deposit();
      states_drawn++;
      traffic_restart(40);
      reset_cycles = 0;
      ready_percent = 100;
    end else begin
      traffic_restart(0);
      reset_cycles = traffic_range(1, 3);
      reset_starts++;
    end
    comparing = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge ck_core);
      #(DRIVE_DELAY_NS);
      if (from_random && cycle == 40) begin
        // Results outstanding from the drawn state
        in_flight = $countones(tile_new.u_accum.slot_full);
        ready_percent = traffic_percent(30) ? 100 : traffic_range(10, 90);
      end
      if (cycle > 0 && traffic_percent(1)) begin
        choose_mode();
        mode_changes++;
      end
      if (cycle > 60 && reset_cycles == 0 && traffic_range(0, 999) < 2) begin
        traffic_restart(0);
        reset_cycles = traffic_range(1, 2);
        resets_inside++;
      end
      drive_cycle();
    end
  endtask

  initial begin
    int distinct;
    logic all_formed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("segments=%d", segments)) segments = 12;
    if (!$value$plusargs("cycles=%d", segment_cycles)) segment_cycles = 800;
    if (!$value$plusargs("start=%s", start)) start = "both";
    state_seed = 1000003 * seed + 17;
    traffic_seed = 7919 * seed + 5;
    foreach (exponent_seen[index]) exponent_seen[index] = 1'b0;
    // Power-up reset of both
    mode = MODE_FUNC;
    rst_n = 1'b0;
    repeat (3) @(posedge ck_core);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    for (int segment = 0; segment < segments; segment++) begin
      case (start)
        "random": run_segment(1'b1, segment_cycles);
        "reset": run_segment(1'b0, segment_cycles);
        default: run_segment(segment % 2 == 1, segment_cycles);
      endcase
    end
    @(negedge ck_core);
    #1;
    comparing = 1'b0;
    distinct = 0;
    all_formed = exponent_seen[0];
    foreach (exponent_seen[index]) begin
      distinct += exponent_seen[index];
    end
    for (int exponent = 111; exponent <= 143; exponent++) begin
      all_formed &= exponent_seen[exponent];
    end
    $display("COMPARE seed=%0d start=%s: %0d cycles compared (func %0d, capture %0d, shift %0d; %0d from drawn states, %0d after resets)",
             seed, start, cycles_compared, mode_cycles[MODE_FUNC], mode_cycles[MODE_CAPTURE], mode_cycles[MODE_SHIFT],
             random_cycles, reset_segment_cycles);
    $display("COMPARE start states drawn %0d (%0d register bits each), reset starts %0d, resets inside segments %0d, mode changes %0d",
             states_drawn, state_bits, reset_starts, resets_inside, mode_changes);
    $display("COMPARE nodes at stage 1 %0d, zero displacements %0d, displacement exponents seen %0d, all of 0 and 111 to 143 %s",
             nodes_seen, zero_displacements, distinct, all_formed ? "yes" : "no");
    $display("COMPARE result beats taken %0d, nonzero %0d", beats_taken, nonzero_beats);
    $display("COMPARE port mismatches %0d, line mismatches %0d, bit 6 unlike bit 5 %0d, unknown outputs %0d, deposit misses %0d",
             port_mismatches, internal_mismatches, invariant_misses, unknown_outputs, deposit_misses);
    $display("COMPARE cycles with an unknown output after resets (alike in both, not failed) %0d", unknown_after_reset);
    if (!all_formed) begin
      fail("not every displacement exponent was formed");
    end
    if (beats_taken == 0 || nonzero_beats == 0) begin
      fail("no result beat was taken");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", error_count);
    end
    $finish;
  end

endmodule
