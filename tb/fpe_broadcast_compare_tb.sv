// Comparison bench of two node broadcast RTL versions at the ports. The
// broadcast under test (fpe_broadcast, one set of capture flops behind a bank
// multiplexer) and release 1.5's broadcast with its modules renamed
// (fpe_broadcast_release15, one set of capture flops per bank) run on the same
// inputs, and every output port is compared at every falling edge of ck_core.
//
// A run is a sequence of segments. A segment starts either with a reset or
// from a random state that the bench draws and deposits into both. The mapping
// of a drawn state: capture_q of the broadcast under test is drawn, and the
// reference's capture set of the bank that its capture_bank_q names is set
// equal to it; the other bank's set is drawn freely. Every other register is
// the same in both. The mapping assumes that the reference reads a capture
// set only at a B1 load, and that at a B1 load with capture_valid_q set
// capture_bank_q names the set loaded at the edge before. At the first edge
// after a deposit B1 reads the named set, and in func it never reads the
// other one before an edge has loaded it. With scan_en at 1 it may.
//
// Each segment runs in func (scan_en held at 0) or with scan_en toggled at
// random, which opens every clock gate. With scan_en at 1 the reference loads
// both capture sets and the broadcast under test its one set through the
// multiplexer, so a B1 load that scan_en alone makes may differ: B1 then takes
// in the reference the set of the bank that capture_bank_q names, which no
// edge may have loaded since an earlier read of the other bank. The bench
// counts these loads, checks that each one that differs follows an edge at
// which neither output_valid_q nor scan_en loaded the capture flops or a
// reset that cleared capture_bank_q, and prints as DIFFER every cycle at which
// such data reaches upper_data or lower_data.
// Any other mismatch fails, and so does one of these at a port whose arm
// last loaded with select_valid_q set.
//
// Options: +seed=N, +start=reset|random|both, +segments=N, +cycles=N.
`timescale 1ns/1ps

module fpe_broadcast_compare_tb;

  localparam real PERIOD_NS = 7.5;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam int MAX_ERRORS = 10;
  localparam int NUM_TILES = 4;

  // ------------------------------------------------------------------
  // Ports, shared inputs

  logic         ck_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         read_valid = 1'b0;
  logic         read_bank = 1'b0;
  logic         read_first = 1'b0;
  logic         read_last = 1'b0;
  logic         pass_start = 1'b0;
  logic [1:0]   pass_last_tile = '0;
  logic [207:0] bank0_data = '0;
  logic [207:0] bank1_data = '0;

  logic [1:0]   arm_valid_new, arm_valid_old;
  logic [1:0]   arm_first_new, arm_first_old;
  logic [1:0]   arm_last_new, arm_last_old;
  logic [207:0] upper_data_new, upper_data_old;
  logic [207:0] lower_data_new, lower_data_old;
  logic         shadow_release_new, shadow_release_old;
  logic [31:0]  interactions_new, interactions_old;

  fpe_broadcast #(
    .NUM_TILES (NUM_TILES)
  ) broadcast_new (
    .ck_core        (ck_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_first     (read_first),
    .read_last      (read_last),
    .pass_start     (pass_start),
    .pass_last_tile (pass_last_tile),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .arm_valid      (arm_valid_new),
    .arm_first      (arm_first_new),
    .arm_last       (arm_last_new),
    .upper_data     (upper_data_new),
    .lower_data     (lower_data_new),
    .shadow_release (shadow_release_new),
    .interactions   (interactions_new)
  );

  fpe_broadcast_release15 #(
    .NUM_TILES (NUM_TILES)
  ) broadcast_old (
    .ck_core        (ck_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_first     (read_first),
    .read_last      (read_last),
    .pass_start     (pass_start),
    .pass_last_tile (pass_last_tile),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .arm_valid      (arm_valid_old),
    .arm_first      (arm_first_old),
    .arm_last       (arm_last_old),
    .upper_data     (upper_data_old),
    .lower_data     (lower_data_old),
    .shadow_release (shadow_release_old),
    .interactions   (interactions_old)
  );

  // ------------------------------------------------------------------
  // Failures and counts

  int seed;
  string start;
  int segments;
  int segment_cycles;
  int error_count = 0;
  logic comparing = 1'b0;
  logic from_drawn = 1'b0;
  longint cycles_compared = 0;
  longint func_cycles = 0;
  longint scan_cycles = 0;
  longint drawn_cycles = 0;
  longint reset_segment_cycles = 0;
  int states_drawn = 0;
  int reset_starts = 0;
  int resets_inside = 0;
  int scan_changes = 0;
  int func_segments = 0;
  int scan_segments = 0;
  longint reads = 0;
  longint reads_bank1 = 0;
  longint nodes_out = 0;
  int port_mismatches = 0;
  int shift_data_differences = 0;
  int shift_data_cycles = 0;
  int shift_data_valid = 0;
  int invariant_misses = 0;
  int deposit_misses = 0;
  int load_misses = 0;
  int unknown_outputs = 0;
  longint b1_loads_valid = 0;
  longint b1_loads_scan = 0;
  longint b1_loads_scan_differ = 0;
  longint b1_loads_scan_unexplained = 0;
  longint b1_loads_scan_after_idle = 0;
  longint b1_loads_scan_after_reset = 0;
  longint b1_loads_valid_differ = 0;
  longint arm_loads_valid = 0;
  longint arm_loads_scan = 0;
  longint state_bits = 0;
  string first_difference = "";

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

  function automatic logic [207:0] traffic_data();
    logic [223:0] value;
    for (int word = 0; word < 7; word++) begin
      value[32*word +: 32] = traffic_word();
    end
    return value[207:0];
  endfunction

  // ------------------------------------------------------------------
  // Random start state

  logic [223:0] state_draw;
  logic [207:0] capture_draw;
  logic [207:0] other_draw;
  logic         bank_draw;

  task automatic draw_state();
    for (int word = 0; word < 7; word++) begin
      state_draw[32*word +: 32] = 32'($random(state_seed));
    end
  endtask

  // The same value in both
`define SAME(path) \
    begin \
      draw_state(); \
      force broadcast_new.path = state_draw; \
      force broadcast_old.path = state_draw; \
      release broadcast_new.path; \
      release broadcast_old.path; \
      state_bits += $bits(broadcast_new.path); \
    end

  task automatic deposit_state();
    state_bits = 0;
    `SAME(output_valid_q)
    `SAME(output_bank_q)
    `SAME(output_first_q)
    `SAME(output_last_q)
    `SAME(capture_valid_q)
    `SAME(capture_first_q)
    `SAME(capture_last_q)
    `SAME(select_valid_q)
    `SAME(select_first_q)
    `SAME(select_last_q)
    `SAME(select_data_q)
    `SAME(g_arm[0].arm_data_q)
    `SAME(g_arm[1].arm_data_q)
    `SAME(arm_valid_q)
    `SAME(arm_first_q)
    `SAME(arm_last_q)
    `SAME(shadow_release_q)
    `SAME(read_last_tile_q)
    `SAME(output_last_tile_q)
    `SAME(capture_last_tile_q)
    `SAME(select_last_tile_q)
    `SAME(interactions_q)
    // Capture: the reference's named bank set equal, the other drawn
    draw_state();
    capture_draw = state_draw[207:0];
    draw_state();
    other_draw = state_draw[207:0];
    bank_draw = 1'($random(state_seed));
    force broadcast_new.capture_q = capture_draw;
    force broadcast_old.capture_bank_q = bank_draw;
    force broadcast_old.capture0_q = bank_draw ? other_draw : capture_draw;
    force broadcast_old.capture1_q = bank_draw ? capture_draw : other_draw;
    release broadcast_new.capture_q;
    release broadcast_old.capture_bank_q;
    release broadcast_old.capture0_q;
    release broadcast_old.capture1_q;
    state_bits += 208;
  endtask

`undef SAME

  // The deposit as it landed
`define ALIKE(path) \
    if ($isunknown(broadcast_new.path) || broadcast_new.path !== broadcast_old.path) begin \
      deposit_misses++; \
      fail($sformatf("deposit of %s: %h against %h", `"path`", broadcast_new.path, broadcast_old.path), deposit_misses); \
    end

  task automatic check_deposit();
    `ALIKE(output_valid_q)
    `ALIKE(output_bank_q)
    `ALIKE(capture_valid_q)
    `ALIKE(select_data_q)
    `ALIKE(g_arm[0].arm_data_q)
    `ALIKE(g_arm[1].arm_data_q)
    `ALIKE(arm_valid_q)
    `ALIKE(select_last_tile_q)
    `ALIKE(interactions_q)
    if (broadcast_new.capture_q !== capture_draw || broadcast_old.capture_bank_q !== bank_draw
        || (bank_draw ? broadcast_old.capture1_q : broadcast_old.capture0_q) !== capture_draw
        || (bank_draw ? broadcast_old.capture0_q : broadcast_old.capture1_q) !== other_draw) begin
      deposit_misses++;
      fail("deposit of the capture flops not as mapped", deposit_misses);
    end
  endtask

`undef ALIKE

  // ------------------------------------------------------------------
  // Loads of B1 and B2, seen on the gated clocks. The conditions are taken
  // at the falling edge before, where the gates' latches hold them.

  logic b1_loaded_new = 1'b0;
  logic b1_loaded_old = 1'b0;
  logic [1:0] arm_loaded_new = 2'b00;
  logic [1:0] arm_loaded_old = 2'b00;
  logic b1_valid_before = 1'b0;
  logic arm_valid_before = 1'b0;
  logic capture_load_before = 1'b0;
  logic capture_load_earlier = 1'b0;
  logic reset_before = 1'b0;
  // Each arm: its data last taken with select_valid_q at 0
  logic [1:0] arm_from_shift = 2'b00;

  always @(posedge broadcast_new.select_clock) b1_loaded_new = 1'b1;
  always @(posedge broadcast_old.select_clock) b1_loaded_old = 1'b1;
  always @(posedge broadcast_new.g_arm[0].arm_clock) arm_loaded_new[0] = 1'b1;
  always @(posedge broadcast_new.g_arm[1].arm_clock) arm_loaded_new[1] = 1'b1;
  always @(posedge broadcast_old.g_arm[0].arm_clock) arm_loaded_old[0] = 1'b1;
  always @(posedge broadcast_old.g_arm[1].arm_clock) arm_loaded_old[1] = 1'b1;

  // ------------------------------------------------------------------
  // Comparison at every falling edge

  task automatic compare_port(string name, logic [207:0] value_new, logic [207:0] value_old, int arm);
    string message;
    if (value_new === value_old) begin
      return;
    end
    message = $sformatf("%s: %h against %h (scan_en %b, arm_valid %b)", name, value_new, value_old, scan_en,
                        arm_valid_new);
    if (arm >= 0 && arm_from_shift[arm] && !arm_valid_new[arm] && !arm_valid_old[arm]) begin
      // Data that B2 took in shift from a B1 load made by scan_en alone
      shift_data_differences++;
      $display("DIFFER at %0.3f ns, cycle %0d: %s", $realtime, cycles_compared, message);
      if (first_difference == "") begin
        first_difference = $sformatf("%0.3f ns", $realtime);
      end
      return;
    end
    port_mismatches++;
    fail(message, port_mismatches);
  endtask

  always @(negedge ck_core) begin
    logic [207:0] named_old;
    if (comparing) begin
      cycles_compared++;
      if (scan_en) scan_cycles++; else func_cycles++;
      if (from_drawn) drawn_cycles++; else reset_segment_cycles++;
      // B1 loads at the edge just passed
      if (b1_loaded_new !== b1_loaded_old) begin
        load_misses++;
        fail($sformatf("B1 loaded in one design only (%b, %b)", b1_loaded_new, b1_loaded_old), load_misses);
      end else if (b1_loaded_new) begin
        if (b1_valid_before) begin
          b1_loads_valid++;
          if (broadcast_new.select_data_q !== broadcast_old.select_data_q) begin
            b1_loads_valid_differ++;
            fail($sformatf("B1 load with capture_valid_q: %h against %h", broadcast_new.select_data_q,
                           broadcast_old.select_data_q), int'(b1_loads_valid_differ));
          end
        end else begin
          b1_loads_scan++;
          if (broadcast_new.select_data_q !== broadcast_old.select_data_q) begin
            b1_loads_scan_differ++;
            // The named set falls behind capture_q only when neither
            // output_valid_q nor scan_en loaded the capture flops at the edge
            // before, or when a reset cleared capture_bank_q since then
            if (!capture_load_earlier) begin
              b1_loads_scan_after_idle++;
            end else if (reset_before) begin
              b1_loads_scan_after_reset++;
            end else begin
              b1_loads_scan_unexplained++;
              fail($sformatf("B1 load in shift after a capture load: %h against %h",
                             broadcast_new.select_data_q, broadcast_old.select_data_q),
                   int'(b1_loads_scan_unexplained));
            end
          end
        end
      end
      // B2 loads at the edge just passed
      for (int arm = 0; arm < 2; arm++) begin
        if (arm_loaded_new[arm] !== arm_loaded_old[arm]) begin
          load_misses++;
          fail($sformatf("arm %0d loaded in one design only", arm), load_misses);
        end else if (arm_loaded_new[arm]) begin
          if (arm_valid_before) arm_loads_valid++; else arm_loads_scan++;
          arm_from_shift[arm] = !arm_valid_before;
        end
      end
      // Mapping invariant: a valid capture stage holds the named set
      named_old = broadcast_old.capture_bank_q ? broadcast_old.capture1_q : broadcast_old.capture0_q;
      if (broadcast_new.capture_valid_q === 1'b1 && broadcast_new.capture_q !== named_old) begin
        invariant_misses++;
        fail($sformatf("valid capture stage: capture_q %h, named set %h", broadcast_new.capture_q, named_old),
             invariant_misses);
      end
      // Every output
      compare_port("arm_valid", 208'(arm_valid_new), 208'(arm_valid_old), -1);
      compare_port("arm_first", 208'(arm_first_new), 208'(arm_first_old), -1);
      compare_port("arm_last", 208'(arm_last_new), 208'(arm_last_old), -1);
      compare_port("shadow_release", 208'(shadow_release_new), 208'(shadow_release_old), -1);
      compare_port("interactions", 208'(interactions_new), 208'(interactions_old), -1);
      compare_port("upper_data", upper_data_new, upper_data_old, 0);
      compare_port("lower_data", lower_data_new, lower_data_old, 1);
      if ($isunknown({arm_valid_new, arm_first_new, arm_last_new, upper_data_new, lower_data_new,
                      shadow_release_new, interactions_new})) begin
        unknown_outputs++;
      end
      if (arm_valid_new[0] && arm_from_shift[0] || arm_valid_new[1] && arm_from_shift[1]) begin
        shift_data_valid++;
      end
    end
    // Conditions of the next edge, as the gates' latches hold them now
    b1_valid_before = broadcast_new.capture_valid_q;
    arm_valid_before = broadcast_new.select_valid_q;
    capture_load_earlier = capture_load_before;
    capture_load_before = broadcast_new.output_valid_q === 1'b1 || scan_en;
    reset_before = !rst_n;
    if (broadcast_new.capture_valid_q !== broadcast_old.capture_valid_q
        || broadcast_new.select_valid_q !== broadcast_old.select_valid_q) begin
      invariant_misses++;
      fail("valid stages differ", invariant_misses);
    end
    b1_loaded_new = 1'b0;
    b1_loaded_old = 1'b0;
    arm_loaded_new = 2'b00;
    arm_loaded_old = 2'b00;
  end

  // Cycles with a shift difference at a port
  int last_counted = 0;
  always @(negedge ck_core) begin
    #0.1;
    if (shift_data_differences != last_counted) begin
      shift_data_cycles++;
      last_counted = shift_data_differences;
    end
  end

  always begin
    #(PERIOD_NS / 2.0);
    ck_core = ~ck_core;
  end

  // ------------------------------------------------------------------
  // Traffic

  int scan_toggle_percent;
  int valid_percent;
  int reset_cycles = 0;

  task automatic drive_cycle();
    read_valid = traffic_percent(valid_percent);
    read_bank = traffic_word()[0];
    read_first = traffic_word()[0];
    read_last = traffic_word()[0];
    pass_start = traffic_percent(10);
    pass_last_tile = 2'(traffic_word());
    // Both banks' outputs change every cycle, read or not
    bank0_data = traffic_data();
    bank1_data = traffic_data();
    if (scan_toggle_percent > 0 && traffic_percent(scan_toggle_percent)) begin
      scan_en = ~scan_en;
      scan_changes++;
    end
    if (read_valid) begin
      reads++;
      reads_bank1 += read_bank;
    end
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  task automatic run_segment(logic drawn, int cycles);
    // Segment's mode: func or scan_en toggled at random
    if (traffic_percent(35)) begin
      scan_toggle_percent = 0;
      func_segments++;
    end else begin
      case (traffic_range(0, 2))
        0: scan_toggle_percent = 5;
        1: scan_toggle_percent = 25;
        default: scan_toggle_percent = 50;
      endcase
      scan_segments++;
    end
    valid_percent = traffic_percent(30) ? 95 : traffic_range(20, 80);
    if (drawn) begin
      // Written while ck_core is low, so that no gated clock rises
      @(negedge ck_core);
      #1;
      scan_en = scan_toggle_percent > 0 ? traffic_word()[0] : 1'b0;
      deposit_state();
      #0.1;
      check_deposit();
      states_drawn++;
      drive_cycle();
      // The next edge's conditions from the drawn state; the deposit stands
      // for a load of the capture flops
      b1_valid_before = broadcast_new.capture_valid_q;
      arm_valid_before = broadcast_new.select_valid_q;
      reset_before = 1'b0;
      capture_load_earlier = 1'b1;
      capture_load_before = broadcast_new.output_valid_q === 1'b1 || scan_en;
      arm_from_shift = 2'b00;
      @(posedge ck_core);
      #(DRIVE_DELAY_NS);
    end else begin
      reset_cycles = traffic_range(1, 3);
      reset_starts++;
      scan_en = scan_toggle_percent > 0 ? traffic_word()[0] : 1'b0;
    end
    from_drawn = drawn;
    for (int cycle = drawn ? 1 : 0; cycle < cycles; cycle++) begin
      if (cycle > 10 && reset_cycles == 0 && traffic_range(0, 999) < 4) begin
        reset_cycles = traffic_range(1, 3);
        resets_inside++;
      end
      drive_cycle();
      if (scan_toggle_percent == 0) begin
        scan_en = 1'b0;
      end
      @(posedge ck_core);
      #(DRIVE_DELAY_NS);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("segments=%d", segments)) segments = 12;
    if (!$value$plusargs("cycles=%d", segment_cycles)) segment_cycles = 800;
    if (!$value$plusargs("start=%s", start)) start = "both";
    state_seed = 1000003 * seed + 23;
    traffic_seed = 7919 * seed + 11;
    // Power-up reset of both
    rst_n = 1'b0;
    repeat (3) @(posedge ck_core);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    comparing = 1'b1;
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
    $display("COMPARE seed=%0d start=%s: %0d cycles compared (scan_en 0 %0d, scan_en 1 %0d; %0d from drawn states, %0d after resets)",
             seed, start, cycles_compared, func_cycles, scan_cycles, drawn_cycles, reset_segment_cycles);
    $display("COMPARE start states drawn %0d (%0d register bits each, capture_q mapped to the named bank's set), reset starts %0d, resets inside segments %0d",
             states_drawn, state_bits, reset_starts, resets_inside);
    $display("COMPARE segments func %0d, scan_en toggled %0d, scan_en changes %0d, reads %0d (bank 1 %0d)",
             func_segments, scan_segments, scan_changes, reads, reads_bank1);
    $display("COMPARE B1 loads with capture_valid_q %0d (differing %0d), with scan_en alone %0d (differing %0d)",
             b1_loads_valid, b1_loads_valid_differ, b1_loads_scan, b1_loads_scan_differ);
    $display("COMPARE differing B1 loads after an edge that did not load the capture flops %0d, after a reset %0d, otherwise %0d",
             b1_loads_scan_after_idle, b1_loads_scan_after_reset, b1_loads_scan_unexplained);
    $display("COMPARE B2 loads with select_valid_q %0d, with scan_en alone %0d", arm_loads_valid, arm_loads_scan);
    $display("COMPARE port mismatches %0d, invariant misses %0d, load misses %0d, deposit misses %0d, unknown outputs %0d",
             port_mismatches, invariant_misses, load_misses, deposit_misses, unknown_outputs);
    $display("COMPARE shift data differences at upper_data or lower_data (arm_valid 0, not failed) %0d in %0d cycles%s",
             shift_data_differences, shift_data_cycles,
             first_difference == "" ? "" : {", first at ", first_difference});
    if (shift_data_valid != 0) begin
      fail($sformatf("%0d cycles with arm_valid on data taken in shift", shift_data_valid));
    end
    if (b1_loads_valid == 0 || reads_bank1 == 0 || reads == reads_bank1) begin
      fail("no B1 load with capture_valid_q or no read of each bank");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", error_count);
    end
    $finish;
  end

endmodule
