--- a/tb/fpe_broadcast_counter_tb.sv
+++ b/tb/fpe_broadcast_counter_tb.sv
@@ -0,0 +1,333 @@
+// Unit bench of the broadcast's interaction counter, its steps and its wrap
+module fpe_broadcast_counter_tb;
+
+  localparam int NUM_TILES = 4;
+
+  logic ck_core = 1'b0;
+  logic rst_n = 1'b0;
+  logic pass_start = 1'b0;
+  logic [1:0] pass_last_tile = '0;
+  logic [207:0] bank0_data = '0;
+  logic [207:0] bank1_data = '0;
+  wire [1:0] arm_valid;
+  wire [1:0] arm_first;
+  wire [1:0] arm_last;
+  wire [207:0] upper_data;
+  wire [207:0] lower_data;
+  wire shadow_release;
+  wire [31:0] interactions;
+
+  // Read side of the list buffer: the address registered at pass_start, one
+  // read a cycle to the list's end, and the SRAM data in the next cycle
+  logic replay_active = 1'b0;
+  logic replay_bank = 1'b0;
+  logic replay_first = 1'b0;
+  logic replay_last = 1'b0;
+  int replay_address = 0;
+  int replay_nodes = 0;
+  int list_nodes[2];
+  logic [31:0] memory[2][256];
+
+  fpe_broadcast #(
+    .NUM_TILES (NUM_TILES)
+  ) dut (
+    .ck_core        (ck_core),
+    .rst_n          (rst_n),
+    .scan_en        (1'b0),
+    .read_valid     (replay_active),
+    .read_bank      (replay_bank),
+    .read_first     (replay_first),
+    .read_last      (replay_last),
+    .pass_start     (pass_start),
+    .pass_last_tile (pass_last_tile),
+    .bank0_data     (bank0_data),
+    .bank1_data     (bank1_data),
+    .arm_valid      (arm_valid),
+    .arm_first      (arm_first),
+    .arm_last       (arm_last),
+    .upper_data     (upper_data),
+    .lower_data     (lower_data),
+    .shadow_release (shadow_release),
+    .interactions   (interactions)
+  );
+
+  real period_ns;
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns)) begin
+      period_ns = 7.5;
+    end
+    forever begin
+      #(period_ns / 2.0);
+      ck_core = ~ck_core;
+    end
+  end
+
+  // Reporting
+  int error_count = 0;
+  longint checks_done = 0;
+  int wraps_seen = 0;
+  int steps_seen[1:NUM_TILES];
+
+  function automatic void fail(string message);
+    error_count++;
+    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
+    if (error_count >= 10) begin
+      $error("bench failures");
+      $display("BENCH FAIL: stopping after %0d failures", error_count);
+      $finish;
+    end
+  endfunction
+
+  // Nodes read and not yet at B2, each with its tag and its pass's target count
+  typedef struct {
+    logic [31:0] tag;
+    int targets;
+    logic first;
+    logic last;
+  } node_t;
+
+  node_t in_flight[$];
+  int pass_targets = 0;
+  logic [31:0] count_model = '0;
+  logic [31:0] tag_next = 32'd1;
+
+  always @(posedge ck_core or negedge rst_n) begin
+    node_t node;
+    if (!rst_n) begin
+      replay_active <= 1'b0;
+      replay_first <= 1'b0;
+      replay_last <= 1'b0;
+      in_flight.delete();
+    end else begin
+      if (replay_active) begin
+        node.tag = memory[replay_bank][replay_address];
+        node.targets = pass_targets;
+        node.first = replay_first;
+        node.last = replay_last;
+        in_flight.push_back(node);
+        if (replay_bank) begin
+          bank1_data <= {176'(tag_next), node.tag};
+        end else begin
+          bank0_data <= {176'(tag_next), node.tag};
+        end
+      end
+      if (pass_start) begin
+        replay_active <= 1'b1;
+        replay_bank <= ~replay_bank;
+        replay_address <= 0;
+        replay_nodes <= list_nodes[~replay_bank];
+        replay_first <= 1'b1;
+        replay_last <= list_nodes[~replay_bank] == 1;
+        pass_targets <= int'(pass_last_tile) + 1;
+      end else if (replay_active && !replay_last) begin
+        replay_address <= replay_address + 1;
+        replay_first <= 1'b0;
+        replay_last <= replay_address + 2 == replay_nodes;
+      end else begin
+        replay_active <= 1'b0;
+        replay_first <= 1'b0;
+        replay_last <= 1'b0;
+      end
+    end
+  end
+
+  // At every edge the count moves exactly by the step of the node that B2 took
+  always @(posedge ck_core) begin
+    node_t node;
+    logic [32:0] sum;
+    #(0.1);
+    if (rst_n) begin
+      checks_done++;
+      if (arm_valid[0] !== arm_valid[1]) begin
+        fail($sformatf("arms disagree: valid %b", arm_valid));
+      end
+      if (arm_valid[0] === 1'b1) begin
+        if (in_flight.size() == 0) begin
+          fail("a node at B2 with none read");
+        end else begin
+          node = in_flight.pop_front();
+          if (upper_data[31:0] !== node.tag || lower_data[31:0] !== node.tag
+              || arm_first !== {2{node.first}} || arm_last !== {2{node.last}}) begin
+            fail($sformatf("B2 holds %h first %b last %b, expected node %h first %b last %b", upper_data[31:0],
+                           arm_first, arm_last, node.tag, node.first, node.last));
+          end
+          sum = {1'b0, count_model} + 33'(node.targets);
+          if (sum[32]) begin
+            wraps_seen++;
+          end
+          steps_seen[node.targets]++;
+          count_model = sum[31:0];
+        end
+      end
+      if (interactions !== count_model) begin
+        fail($sformatf("INTERACTIONS %h, expected %h", interactions, count_model));
+        count_model = interactions;
+      end
+    end
+  end
+
+  // Stimulus, driven between edges
+
+  task automatic load_list(logic bank, int nodes);
+    for (int index = 0; index < nodes; index++) begin
+      memory[bank][index] = tag_next;
+      tag_next++;
+    end
+    list_nodes[bank] = nodes;
+  endtask
+
+  // A pass of the given targets on a new list of the given nodes, started
+  // now or, back to back, in the cycle of the running pass's last read
+  task automatic run_pass(int nodes, int targets, logic back_to_back);
+    if (back_to_back) begin
+      while (replay_active && !replay_last) begin
+        @(posedge ck_core);
+        #(1.0);
+      end
+    end else begin
+      while (replay_active || in_flight.size() > 0) begin
+        @(posedge ck_core);
+        #(1.0);
+      end
+    end
+    load_list(~replay_bank, nodes);
+    pass_start = 1'b1;
+    pass_last_tile = 2'(targets - 1);
+    @(posedge ck_core);
+    #(1.0);
+    pass_start = 1'b0;
+    pass_last_tile = 2'($urandom);
+  endtask
+
+  task automatic wait_idle();
+    while (replay_active || in_flight.size() > 0) begin
+      @(posedge ck_core);
+      #(1.0);
+    end
+    repeat (2) @(posedge ck_core);
+    #(1.0);
+  endtask
+
+  // Deposit into the counter register of this instance, with no node in flight.
+  // Only this unit bench does this: the count cannot reach 2^32 by traffic here.
+  task automatic deposit_count(logic [31:0] value);
+    wait_idle();
+    dut.interactions_q = value;
+    count_model = value;
+    #(0.1);
+    checks_done++;
+    if (interactions !== value) begin
+      fail($sformatf("deposit of %h reads %h", value, interactions));
+    end
+  endtask
+
+  // The step that passes 2^32 - 1 and the steps after it, in one pass
+  task automatic wrap_case(logic [31:0] start, int nodes, int targets);
+    logic [31:0] expected;
+    deposit_count(start);
+    run_pass(nodes, targets, 1'b0);
+    wait_idle();
+    expected = start + 32'(nodes * targets);
+    checks_done++;
+    if (interactions !== expected) begin
+      fail($sformatf("from %h, %0d nodes of %0d targets: %h, expected %h", start, nodes, targets, interactions,
+                     expected));
+    end
+  endtask
+
+  initial begin
+    int seed;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+    fork
+      begin
+        #(200000.0);
+        fail("watchdog");
+        $error("watchdog");
+        $display("BENCH FAIL");
+        $finish;
+      end
+    join_none
+
+    // Reset, asserted and released between edges
+    #(3.3);
+    rst_n = 1'b0;
+    #(30.0);
+    checks_done++;
+    if (interactions !== 32'd0) begin
+      fail($sformatf("INTERACTIONS %h in reset", interactions));
+    end
+    rst_n = 1'b1;
+    #(20.0);
+
+    // Passes of every target count, back to back and with gaps
+    for (int pass = 0; pass < 300; pass++) begin
+      run_pass($urandom_range(1, 12), $urandom_range(1, NUM_TILES), $urandom_range(0, 99) < 60);
+      if ($urandom_range(0, 99) < 15) begin
+        repeat ($urandom_range(1, 6)) @(posedge ck_core);
+        #(1.0);
+      end
+    end
+    wait_idle();
+
+    // The wrap at the specified edge, with 2^32 - 2 plus 4 reading 2 as the
+    // interface description's example
+    wrap_case(32'hFFFF_FFFE, 1, 4);
+    wrap_case(32'hFFFF_FFFF, 1, 1);
+    wrap_case(32'hFFFF_FFFF, 3, 4);
+    wrap_case(32'hFFFF_FFFD, 2, 3);
+    wrap_case(32'hFFFF_FFF0, 12, 2);
+
+    // A wrap in back-to-back passes, and the count running on
+    deposit_count(32'hFFFF_FFEE);
+    run_pass(4, 3, 1'b0);
+    run_pass(3, 4, 1'b1);
+    run_pass(2, 1, 1'b1);
+    run_pass(5, 2, 1'b1);
+    wait_idle();
+    checks_done++;
+    if (interactions !== 32'd18) begin
+      fail($sformatf("after back-to-back passes over the wrap: %h, expected 00000012", interactions));
+    end
+
+    // A reset in mid-pass clears the count at once, and counting starts from 0
+    deposit_count(32'hFFFF_FF00);
+    run_pass(12, 4, 1'b0);
+    repeat (6) @(posedge ck_core);
+    #(2.1);
+    rst_n = 1'b0;
+    #(0.1);
+    checks_done++;
+    if (interactions !== 32'd0) begin
+      fail($sformatf("INTERACTIONS %h just after the reset's assertion", interactions));
+    end
+    count_model = '0;
+    repeat (3) @(posedge ck_core);
+    #(2.0);
+    rst_n = 1'b1;
+    run_pass(7, 3, 1'b0);
+    run_pass(5, 2, 1'b1);
+    wait_idle();
+    checks_done++;
+    if (interactions !== 32'd31) begin
+      fail($sformatf("after the reset: %h, expected 0000001F", interactions));
+    end
+
+    $display("BENCH counter at %0.3f ns: %0d checks, %0d wraps, steps of 1 to 4 seen %0d %0d %0d %0d times",
+             period_ns, checks_done, wraps_seen, steps_seen[1], steps_seen[2], steps_seen[3], steps_seen[4]);
+    if (wraps_seen < 6) begin
+      fail($sformatf("only %0d wraps seen", wraps_seen));
+    end
+    if (error_count == 0 && checks_done > 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $error("bench failed");
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/fpe_counter_runs.svh
+++ b/tb/fpe_counter_runs.svh
@@ -0,0 +1,589 @@
+// Release 1.2: runs of the interaction counter, included into a copy of fpe_tb
+
+  localparam logic [4:0] REG_INTERACTIONS = 5'h14;
+  localparam real RESULT_EDGES = 28.0;
+  localparam real FAB_PERIOD_NS = FAB_PERIOD_PS / 1000.0;
+
+  // Interactions of the work sent since the last reset, modulo 2^32
+  logic [31:0] count_expected = '0;
+  longint stream_beats_accepted_at_release = 0;
+
+  function automatic logic [31:0] job_interactions(int nodes, int targets);
+    return 32'((nodes > LIST_LIMIT ? LIST_LIMIT : nodes) * targets);
+  endfunction
+
+  task automatic send_counted_job(int nodes, int targets, int span_units, logic [7:0] scale);
+    send_random_job(nodes, targets, span_units, scale);
+    count_expected += job_interactions(nodes, targets);
+  endtask
+
+  task automatic expect_count(string what);
+    register_expect(REG_INTERACTIONS, 32'hFFFF_FFFF, count_expected, {what, ": INTERACTIONS"});
+  endtask
+
+  // Either reset clears the count
+  task automatic counter_reset_assert(logic core, logic fab);
+    reset_assert(core, fab);
+    count_expected = '0;
+  endtask
+
+  // Lag bounds of the status copies at the period of the run. Every read
+  // ending later than the first bound after a change may show it, and every
+  // read ending at or after the second must: a round of at most five ck_core
+  // and five ck_fab cycles to the snapshot, and five ck_fab cycles to the copy.
+  function automatic real lag_lower_ns();
+    return period_ns + 4.0 * FAB_PERIOD_NS;
+  endfunction
+
+  function automatic real lag_upper_ns();
+    return 5.0 * period_ns + 10.0 * FAB_PERIOD_NS;
+  endfunction
+
+  // Reads of one register back to back, from the next ck_fab cycle on
+  task automatic read_burst(logic [4:0] address, int reads);
+    ahb_request_t requests[$];
+    repeat (reads) begin
+      requests.push_back(ahb_word(1'b0, address, 32'd0));
+    end
+    ahb_sequence(requests);
+  endtask
+
+  task automatic expect_burst_value(logic [31:0] value, string what);
+    foreach (ahb_replies[slot]) begin
+      checks_done++;
+      if (ahb_replies[slot].error !== 1'b0 || ahb_replies[slot].rdata !== value) begin
+        fail($sformatf("%s: read %0d of INTERACTIONS gave %h (error %b), expected %h", what, slot + 1,
+                       ahb_replies[slot].rdata, ahb_replies[slot].error, value));
+        return;
+      end
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Counts after the sustained workload and after partial passes
+
+  task automatic run_count_workload();
+    real ratio;
+    int nodes[8];
+    int targets[8];
+    expect_count("after power-up");
+    register_write(REG_INTERACTIONS, 32'hFFFF_FFFF);
+    expect_count("after a write at power-up");
+
+    start_engine(8'd36);
+    clear_pass_records();
+    repeat (3) begin
+      send_counted_job(LIST_LIMIT, 4 * NUM_TILES, 1024, 8'd36);
+    end
+    wait_drained(3000, "count workload");
+    expect_count("right after the sustained workload");
+    if (pass_first_cycle.size() == 12) begin
+      ratio = interactions_per_tile_cycle(0, 11);
+      $display("FIGURE interactions_per_tile_cycle %0.4f", ratio);
+    end else begin
+      fail($sformatf("count workload: %0d passes seen, expected 12", pass_first_cycle.size()));
+    end
+
+    // One group at a time, each with a last pass of fewer than NUM_TILES targets
+    nodes = '{LIST_LIMIT, 100, 42, 1, 17, LIST_LIMIT + 1, LIST_LIMIT + 44, 3};
+    targets = '{5, 6, 7, 1, 13, 2, 3, 10};
+    foreach (nodes[index]) begin
+      send_counted_job(nodes[index], targets[index], 512, 8'd36);
+      wait_drained(3000, "partial pass");
+      expect_count($sformatf("after %0d targets on %0d nodes", targets[index], nodes[index]));
+    end
+
+    // The same groups back to back
+    foreach (nodes[index]) begin
+      send_counted_job(nodes[index], targets[index], 512, 8'd36);
+    end
+    wait_drained(6000, "partial passes back to back");
+    expect_count("after partial passes back to back");
+
+    // Writes change nothing
+    register_write(REG_INTERACTIONS, 32'd0);
+    register_write(REG_INTERACTIONS, ~count_expected);
+    expect_count("after writes");
+    for (int address = 5'h18; address <= 5'h1C; address += 4) begin
+      register_write(5'(address), 32'hFFFF_FFFF);
+      register_expect(5'(address), 32'hFFFF_FFFF, 32'd0, $sformatf("unused address %h", address));
+    end
+    $display("FIGURE count_workload_interactions %0d", count_expected);
+    settle_and_check("count workload");
+    expect_count("after settling");
+  endtask
+
+  // ------------------------------------------------------------------
+  // Random lists and groups with stalls, reads in traffic
+
+  task automatic run_count_random();
+    logic [31:0] base;
+    logic [31:0] data;
+    logic [31:0] previous;
+    logic [31:0] sent;
+    int nodes;
+    int targets;
+    start_engine(8'd30);
+    for (int job = 0; job < 10; job++) begin
+      node_valid_percent = random_range(30, 100);
+      target_valid_percent = random_range(30, 100);
+      result_ready_percent = random_range(20, 100);
+      base = count_expected;
+      nodes = random_percent(20) ? random_range(200, 280) : random_range(1, 60);
+      targets = random_range(1, 11);
+      send_counted_job(nodes, targets, 2048, 8'd30);
+      if (random_percent(50)) begin
+        nodes = random_range(1, 50);
+        targets = random_range(1, 7);
+        send_counted_job(nodes, targets, 2048, 8'd30);
+      end
+
+      // In traffic the count moves forward only, up to what was sent
+      sent = count_expected - base;
+      previous = 32'd0;
+      while (expected_beats.size() > 0 || node_records.size() > 0 || target_queue.size() > 0) begin
+        register_read(REG_INTERACTIONS, data);
+        checks_done++;
+        if (data - base < previous || data - base > sent) begin
+          fail($sformatf("count random job %0d: read %h after %h, from %h with %h sent", job, data,
+                         base + previous, base, sent));
+          break;
+        end
+        previous = data - base;
+        wait_fab_cycles(random_range(0, 30));
+      end
+      wait_drained(4000, "count random");
+      expect_count($sformatf("count random job %0d", job));
+    end
+    node_valid_percent = 100;
+    target_valid_percent = 100;
+    result_ready_percent = 100;
+    settle_and_check("count random");
+  endtask
+
+  // ------------------------------------------------------------------
+  // A reset alone in mid-traffic: reads in the reset, in the first cycle
+  // after it, and the count from 0 afterwards
+
+  task automatic count_mid_traffic(string what);
+    logic [31:0] data;
+    send_counted_job(LIST_LIMIT, 4 * NUM_TILES, 512, scale_register);
+    send_counted_job(LIST_LIMIT, 4 * NUM_TILES, 512, scale_register);
+    wait_results_at_least(result_beats_received + 6, 4000, what);
+    while (list_records_accepted < 25) begin
+      @(posedge ck_core);
+    end
+    register_read(REG_INTERACTIONS, data);
+    checks_done++;
+    if (data == 32'd0 || data > count_expected) begin
+      fail($sformatf("%s: INTERACTIONS %h in traffic, expected between 1 and %h", what, data, count_expected));
+    end
+    $display("BENCH %s: INTERACTIONS %0d of %0d before the reset", what, data, count_expected);
+  endtask
+
+  // All work broadcast and its results held back, so the count is final when the reset falls
+  task automatic count_results_held(string what);
+    result_hold_low = 1'b1;
+    send_counted_job(60, 7, 512, scale_register);
+    wait_core_cycles(500);
+    expect_count({what, ": with results held"});
+  endtask
+
+  // After the release: streams closed, the count 0 until ENABLE, then counted anew
+  task automatic count_after_release(string what, logic [7:0] scale);
+    wait_core_out_of_reset(what);
+    if (node_records.size() == 0) begin
+      send_counted_job(40, 6, 512, scale);
+      send_counted_job(LIST_LIMIT, 9, 512, scale);
+    end
+    wait_core_cycles(60);
+    read_burst(REG_INTERACTIONS, 10);
+    expect_burst_value(32'd0, {what, ": before ENABLE"});
+    if (stream_beats_accepted_at_release != stream_beats_accepted) begin
+      fail({what, ": beats accepted before ENABLE"});
+    end
+    start_engine(scale);
+    wait_drained(6000, what);
+    expect_count({what, ": new work"});
+    send_counted_job(33, 3, 512, scale);
+    wait_drained(3000, what);
+    expect_count({what, ": more work"});
+    settle_and_check(what);
+  endtask
+
+  task automatic run_count_core_reset();
+    start_engine(8'd30);
+
+    // Mid-list and mid-pass
+    count_mid_traffic("core reset 1");
+    #(0.9);
+    counter_reset_assert(1'b1, 1'b0);
+    @(posedge ck_fab);
+    fork
+      #(reset_length_ns());
+      begin
+        read_burst(REG_INTERACTIONS, 12);
+        expect_burst_value(32'd0, "core reset 1: in the reset");
+      end
+    join
+    send_counted_job(40, 6, 512, 8'd30);
+    send_counted_job(LIST_LIMIT, 9, 512, 8'd30);
+    @(posedge ck_fab);
+    #(1.7);
+    stream_beats_accepted_at_release = stream_beats_accepted;
+    reset_release_core();
+    read_burst(REG_INTERACTIONS, 8);
+    expect_burst_value(32'd0, "core reset 1: from the first cycle after the release");
+    count_after_release("core reset 1", 8'd30);
+
+    // With the count final and results held back
+    count_results_held("core reset 2");
+    #(2.3);
+    counter_reset_assert(1'b1, 1'b0);
+    result_hold_low = 1'b0;
+    @(posedge ck_fab);
+    fork
+      #(reset_length_ns());
+      begin
+        read_burst(REG_INTERACTIONS, 12);
+        expect_burst_value(32'd0, "core reset 2: in the reset");
+      end
+    join
+    @(posedge ck_fab);
+    #(4.1);
+    stream_beats_accepted_at_release = stream_beats_accepted;
+    reset_release_core();
+    read_burst(REG_INTERACTIONS, 8);
+    expect_burst_value(32'd0, "core reset 2: from the first cycle after the release");
+    count_after_release("core reset 2", 8'd27);
+  endtask
+
+  // While rst_fab_n is low the slave's read data are 0
+  logic fab_reset_watch = 1'b0;
+  int fab_reset_reads = 0;
+
+  always @(negedge ck_fab) begin
+    if (fab_reset_watch && !rst_fab_n) begin
+      fab_reset_reads++;
+      checks_done++;
+      if (ahb_hrdata !== 32'd0) begin
+        fail($sformatf("ahb_hrdata %h during rst_fab_n", ahb_hrdata));
+      end
+    end
+  end
+
+  task automatic run_count_fab_reset();
+    start_engine(8'd30);
+
+    // Mid-list and mid-pass
+    count_mid_traffic("ck_fab reset 1");
+    #(1.1);
+    counter_reset_assert(1'b0, 1'b1);
+    fab_reset_watch = 1'b1;
+    #(reset_length_ns());
+    send_counted_job(40, 6, 512, 8'd28);
+    send_counted_job(LIST_LIMIT, 9, 512, 8'd28);
+    stream_beats_accepted_at_release = stream_beats_accepted;
+    reset_release_fab();
+    fab_reset_watch = 1'b0;
+    read_burst(REG_INTERACTIONS, 8);
+    expect_burst_value(32'd0, "ck_fab reset 1: from the first cycle after the release");
+    count_after_release("ck_fab reset 1", 8'd28);
+
+    // With the count final and results held back
+    count_results_held("ck_fab reset 2");
+    #(3.3);
+    counter_reset_assert(1'b0, 1'b1);
+    fab_reset_watch = 1'b1;
+    result_hold_low = 1'b0;
+    #(reset_length_ns() + 4.0);
+    stream_beats_accepted_at_release = stream_beats_accepted;
+    reset_release_fab();
+    fab_reset_watch = 1'b0;
+    read_burst(REG_INTERACTIONS, 8);
+    expect_burst_value(32'd0, "ck_fab reset 2: from the first cycle after the release");
+    count_after_release("ck_fab reset 2", 8'd31);
+    if (fab_reset_reads < 30) begin
+      fail($sformatf("ck_fab resets: read data watched in only %0d cycles", fab_reset_reads));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Lag of INTERACTIONS behind the broadcast, and reads while passes run
+  //
+  // The ports bound each node's broadcast edge from both sides. The first
+  // node reaches B2 no sooner than four ck_core edges after the later of
+  // the first target's last beat and the first node's last beat (a register
+  // to the tile, the list buffer's read, capture and B1). Nodes follow at one
+  // a cycle at most. A pass's nodes go out on consecutive cycles, and its last
+  // node reaches B2 no later than 28 edges before its first result beat
+  // moves: one into the tile's input register, the tile's 26 and one into
+  // the result port's register.
+
+  logic lag_armed = 1'b0;
+  realtime lag_target_ns[$];
+  realtime lag_node_ns[$];
+  realtime lag_result_ns[$];
+  real lag_margin_lower = 1.0e9;
+  real lag_margin_upper = 1.0e9;
+  int lag_reads_checked = 0;
+
+  always @(posedge ck_core) begin
+    if (lag_armed && core_sample_valid && rst_core_n && rst_fab_n) begin
+      if (tgt_valid && tgt_ready_seen && !target_flush) begin
+        lag_target_ns.push_back($realtime);
+      end
+      if (node_valid && node_ready_seen && !node_flush) begin
+        lag_node_ns.push_back($realtime);
+      end
+      if (res_valid_seen === 1'b1 && res_ready) begin
+        lag_result_ns.push_back($realtime);
+      end
+    end
+  end
+
+  // Nodes broadcast for a count step of delta, or -1 if no edge of the group holds it
+  function automatic int nodes_for_step(logic [31:0] delta, int nodes, int targets);
+    longint done;
+    int pass_targets;
+    done = 0;
+    for (int pass = 0; pass * NUM_TILES < targets; pass++) begin
+      pass_targets = targets - pass * NUM_TILES > NUM_TILES ? NUM_TILES : targets - pass * NUM_TILES;
+      if (longint'(delta) <= done + longint'(nodes) * pass_targets) begin
+        if ((longint'(delta) - done) % pass_targets != 0) begin
+          return -1;
+        end
+        return pass * nodes + int'((longint'(delta) - done) / pass_targets);
+      end
+      done += longint'(nodes) * pass_targets;
+    end
+    return -1;
+  endfunction
+
+  task automatic count_lag_trial(int nodes, int targets, real delay_ns);
+    logic [255:0] list[$];
+    position_t group[$];
+    ahb_request_t requests[$];
+    logic [31:0] base;
+    logic [31:0] delta;
+    int passes;
+    int total;
+    int shown;
+    int previous;
+    int next_pass;
+    int next_node;
+    realtime first_edge_min;
+    realtime next_edge_max;
+    realtime limit_ns;
+    realtime reply_ns;
+    logic final_seen;
+    string what;
+    what = $sformatf("lag trial of %0d nodes, %0d targets", nodes, targets);
+    passes = (targets + NUM_TILES - 1) / NUM_TILES;
+    total = passes * nodes;
+    repeat (nodes) begin
+      list.push_back(random_node(64));
+    end
+    repeat (targets) begin
+      group.push_back(random_target(8));
+    end
+
+    // The list waits in a bank, with no group and no count
+    lag_target_ns = {};
+    lag_node_ns = {};
+    lag_result_ns = {};
+    lag_armed = 1'b1;
+    send_list(list);
+    wait_core_cycles(4 * nodes + 60);
+    base = count_expected;
+    expect_count({what, ": list stored, no group"});
+
+    // Reads in every ck_fab cycle, the group after a random delay
+    repeat (int'((real'(total) * period_ns + 700.0 + delay_ns) / FAB_PERIOD_NS)) begin
+      requests.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+    end
+    @(posedge ck_fab);
+    fork
+      ahb_sequence(requests);
+      begin
+        #(delay_ns);
+        send_group(group, scale_register);
+      end
+    join
+    count_expected += 32'(nodes * targets);
+    wait_drained(3000, what);
+    lag_armed = 1'b0;
+    if (lag_target_ns.size() != 2 * targets || lag_node_ns.size() != 4 * nodes
+        || lag_result_ns.size() != 3 * targets) begin
+      fail($sformatf("%s: %0d target, %0d node and %0d result handshakes seen", what, lag_target_ns.size(),
+                     lag_node_ns.size(), lag_result_ns.size()));
+      return;
+    end
+    first_edge_min = (lag_target_ns[1] > lag_node_ns[3] ? lag_target_ns[1] : lag_node_ns[3]) + 4.0 * period_ns;
+
+    previous = 0;
+    final_seen = 1'b0;
+    foreach (ahb_replies[slot]) begin
+      reply_ns = ahb_reply_times[slot];
+      delta = ahb_replies[slot].rdata - base;
+      shown = nodes_for_step(delta, nodes, targets);
+      checks_done++;
+      lag_reads_checked++;
+      if (ahb_replies[slot].error !== 1'b0 || $isunknown(ahb_replies[slot].rdata) || shown < 0) begin
+        fail($sformatf("%s: read at %0.1f ns gave %h, a count that no edge holds (base %h)", what, reply_ns,
+                       ahb_replies[slot].rdata, base));
+        return;
+      end
+      if (shown < previous) begin
+        fail($sformatf("%s: read at %0.1f ns gave %h, after %0d nodes had shown", what, reply_ns,
+                       ahb_replies[slot].rdata, previous));
+        return;
+      end
+      previous = shown;
+
+      // Node number shown broadcast no sooner than first_edge_min + (shown - 1) cycles
+      if (shown > 0) begin
+        limit_ns = fab_edge_after(first_edge_min + real'(shown) * period_ns) + 3.0 * FAB_PERIOD_NS;
+        if (reply_ns < limit_ns + 0.01) begin
+          fail($sformatf("%s: read at %0.1f ns shows node %0d, not before %0.1f ns", what, reply_ns, shown,
+                         limit_ns));
+          return;
+        end
+        if (reply_ns - limit_ns < lag_margin_lower) begin
+          lag_margin_lower = reply_ns - limit_ns;
+        end
+      end
+
+      // The next node broadcast no later than next_edge_max
+      if (shown < total) begin
+        next_pass = shown / nodes;
+        next_node = shown % nodes;
+        next_edge_max = lag_result_ns[3 * NUM_TILES * next_pass] - RESULT_EDGES * period_ns
+                        - real'(nodes - 1 - next_node) * period_ns;
+        if (reply_ns >= next_edge_max + lag_upper_ns()) begin
+          fail($sformatf("%s: read at %0.1f ns shows %0d nodes, node %0d was broadcast by %0.1f ns", what,
+                         reply_ns, shown, shown + 1, next_edge_max));
+          return;
+        end
+        if (next_edge_max + lag_upper_ns() - reply_ns < lag_margin_upper) begin
+          lag_margin_upper = next_edge_max + lag_upper_ns() - reply_ns;
+        end
+      end else begin
+        final_seen = 1'b1;
+      end
+    end
+    if (!final_seen) begin
+      fail($sformatf("%s: the reads ended before the final count", what));
+    end
+    if (ahb_reply_times[ahb_replies.size() - 1] < lag_result_ns[3 * NUM_TILES * (passes - 1)]
+        - RESULT_EDGES * period_ns + lag_upper_ns()) begin
+      fail($sformatf("%s: the reads ended before the upper bound", what));
+    end
+    expect_count(what);
+  endtask
+
+  task automatic run_count_lag();
+    int nodes[9];
+    int targets[9];
+    start_engine(8'd30);
+
+    // A count 128 below 4096, so that the first trial carries into bit 12
+    send_counted_job(LIST_LIMIT, 15, 256, 8'd30);
+    send_counted_job(128, 1, 256, 8'd30);
+    wait_drained(4000, "count lag start");
+    expect_count("count lag start");
+    nodes = '{LIST_LIMIT, 64, 48, 100, 60, 45, 42, 50, 1};
+    targets = '{1, 1, 3, 4, 6, 8, 5, 2, 3};
+    foreach (nodes[index]) begin
+      count_lag_trial(nodes[index], targets[index], real'(random_range(0, 800)) / 10.0);
+    end
+    $display("FIGURE count_lag_reads %0d", lag_reads_checked);
+    $display("FIGURE count_lag_lower_margin_ns %0.1f", lag_margin_lower);
+    $display("FIGURE count_lag_upper_margin_ns %0.1f", lag_margin_upper);
+    settle_and_check("count lag");
+    expect_count("count lag end");
+  endtask
+
+  // ------------------------------------------------------------------
+  // The lower lag bound reached at the period of the run
+  //
+  // BUSY and LIST_LEN change at edges that the ports give exactly, and they
+  // travel in the snapshot with INTERACTIONS. Over many changes at random
+  // phases, the earliest first read that shows a change must end within
+  // LAG_FLOOR_WINDOW_NS after the lower bound. The two grades' bounds are
+  // 0.834 ns apart, so a bound taken from the other grade fails either the
+  // bound itself or this window.
+  //
+  // Run it with +sync_jitter. The bound can be reached with every synchronizer
+  // on time as well, but without the jitter model the run at 6.666 ns has not
+  // come within the window.
+
+  localparam int LAG_FLOOR_TRIALS = 200;
+  localparam real LAG_FLOOR_WINDOW_NS = 0.5;
+
+  task automatic run_count_lag_floor();
+    real above_ns;
+    start_engine(8'd30);
+    status_lag_limits[0] = 1.0e9;
+    status_lag_limits[1] = 0.0;
+    for (int trial = 0; trial < LAG_FLOOR_TRIALS; trial++) begin
+      status_lag_trial(trial);
+    end
+    above_ns = status_lag_limits[0] - lag_lower_ns();
+    $display("FIGURE count_lag_floor_lower_bound_ns %0.3f", lag_lower_ns());
+    $display("FIGURE count_lag_floor_first_new_ns %0.3f to %0.3f", status_lag_limits[0], status_lag_limits[1]);
+    checks_done++;
+    if (above_ns <= 0.0 || above_ns >= LAG_FLOOR_WINDOW_NS) begin
+      fail($sformatf("lag floor: earliest first read with a change at %0.3f ns, %0.3f ns above the bound of %0.3f ns",
+                     status_lag_limits[0], above_ns, lag_lower_ns()));
+    end
+    settle_and_check("count lag floor");
+  endtask
+
+  initial begin
+    wait (run_go);
+    if (test_name == "count_workload") begin
+      run_count_workload();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "count_random") begin
+      run_count_random();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "count_core_reset") begin
+      run_count_core_reset();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "count_fab_reset") begin
+      run_count_fab_reset();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "count_lag") begin
+      run_count_lag();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "count_lag_floor") begin
+      run_count_lag_floor();
+      run_finished = 1'b1;
+    end
+  end
--- a/tb/fpe_tb.sv
+++ b/tb/fpe_tb.sv
@@ -2660,6 +2660,10 @@
   logic run_go = 1'b0;
   logic run_finished = 1'b0;
 
+  // Runs of the extra bench alone
+`include "fpe_counter_runs.svh"
+`include "fpe_tile_special_runs.svh"
+
   initial begin
     wait (run_go);
     if (test_name == "workload") begin
@@ -2751,7 +2755,9 @@
   initial begin
     wait (run_go);
     if (!(test_name inside {"workload", "random", "backpressure", "scale", "overflow", "core_reset", "fab_reset",
-                            "extremes", "short", "regs", "reset_cross"})) begin
+                            "extremes", "short", "regs", "reset_cross", "count_workload", "count_random",
+                            "count_core_reset", "count_fab_reset", "count_lag", "count_lag_floor",
+                            "tile_specials"})) begin
       fail($sformatf("no run named %s", test_name));
       run_finished = 1'b1;
     end
