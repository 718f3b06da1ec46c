diff -ruN a/tb/fpe_tb.sv b/tb/fpe_tb.sv
--- a/tb/fpe_tb.sv
+++ b/tb/fpe_tb.sv
@@ -2661,4 +2661,6 @@
   logic run_finished = 1'b0;
 
+`include "fpe_stop_runs.svh"
+
   // Runs of the extra bench alone
 `include "fpe_counter_runs.svh"
@@ -2757,4 +2759,5 @@
     wait (run_go);
     if (!(test_name inside {"workload", "random", "backpressure", "scale", "overflow", "core_reset", "fab_reset",
+                            "stop_nodes_ahead", "stop_targets_ahead",
                             "extremes", "short", "regs", "reset_cross", "count_workload", "count_random",
                             "count_core_reset", "count_fab_reset", "count_lag", "count_lag_floor",
diff -ruN a/tb/fpe_stop_runs.svh b/tb/fpe_stop_runs.svh
--- a/tb/fpe_stop_runs.svh
+++ b/tb/fpe_stop_runs.svh
@@ -0,0 +1,312 @@
+// Clean stops with one stream ahead of the other, included into fpe_tb
+
+  // A pass of a few nodes returns its first result beat within about 100
+  // cycles, so 2,000 cycles with no beat on any stream is taken as a hang.
+  localparam int STOP_PROGRESS_BOUND = 2000;
+  localparam int STOP_STALL_CYCLES = 32;
+  localparam int STOP_CLOSED_CYCLES = 600;
+  localparam logic [7:0] STOP_SCALE = 8'd24;
+
+  // Beats that each stream may still take while the core holds ENABLE at 0
+  logic stop_watch_on = 1'b0;
+  int stop_node_beats_left = 0;
+  int stop_target_beats_left = 0;
+  logic stop_node_reported = 1'b0;
+  logic stop_target_reported = 1'b0;
+
+  function automatic longint node_beats_taken();
+    return 4 * node_records_accepted + longint'(node_beat);
+  endfunction
+
+  function automatic longint target_beats_taken();
+    return 2 * targets_accepted + longint'(target_beat);
+  endfunction
+
+  // Boundary watch
+  //
+  // Once a stream has taken the beats it owes, its ready must stay low. The
+  // sources offer the next list and group back to back, so a port that
+  // closes one beat late takes a beat here.
+  always @(posedge ck_core) begin
+    if (stop_watch_on && core_sample_valid) begin
+      if (node_valid && node_ready_seen && !node_flush && stop_node_beats_left > 0) begin
+        stop_node_beats_left--;
+      end else if (stop_node_beats_left == 0 && node_ready_seen !== 1'b0 && !stop_node_reported) begin
+        stop_node_reported = 1'b1;
+        fail($sformatf("node stream open past its list boundary while ENABLE is 0: node_valid %b node_ready %b",
+                       node_valid, node_ready_seen));
+      end
+      if (tgt_valid && tgt_ready_seen && !target_flush && stop_target_beats_left > 0) begin
+        stop_target_beats_left--;
+      end else if (stop_target_beats_left == 0 && tgt_ready_seen !== 1'b0 && !stop_target_reported) begin
+        stop_target_reported = 1'b1;
+        fail($sformatf("target stream open past its group boundary while ENABLE is 0: tgt_valid %b tgt_ready %b",
+                       tgt_valid, tgt_ready_seen));
+      end
+    end
+  end
+
+  task automatic arm_stop_watch(int node_beats, int target_beats);
+    stop_node_beats_left = node_beats;
+    stop_target_beats_left = target_beats;
+    stop_node_reported = 1'b0;
+    stop_target_reported = 1'b0;
+    stop_watch_on = 1'b1;
+  endtask
+
+  // Until a stream has taken beats and then none for STOP_STALL_CYCLES with beats offered
+  task automatic wait_stream_stall(logic nodes, int limit, string what);
+    longint taken;
+    longint changed;
+    longint start;
+    string stream;
+    stream = "target";
+    if (nodes) begin
+      stream = "node";
+    end
+    start = core_cycle;
+    taken = nodes ? node_beats_taken() : target_beats_taken();
+    changed = core_cycle;
+    forever begin
+      @(posedge ck_core);
+      if ((nodes ? node_beats_taken() : target_beats_taken()) != taken) begin
+        taken = nodes ? node_beats_taken() : target_beats_taken();
+        changed = core_cycle;
+      end else if (taken > 0 && core_cycle - changed >= longint'(STOP_STALL_CYCLES)) begin
+        return;
+      end
+      if (core_cycle - start > longint'(limit)) begin
+        fail($sformatf("%s: the %s stream did not stall within %0d cycles", what, stream, limit));
+        return;
+      end
+    end
+  endtask
+
+  // Names every stream that still owes beats, and the results still missing
+  task automatic report_stop_hang(int beats_after, string what);
+    logic [31:0] status;
+    string message;
+    string place;
+    message = $sformatf("%s: hang, no beat moved on any stream for %0d cycles with ENABLE at 0.", what,
+                        STOP_PROGRESS_BOUND);
+    if (stop_node_beats_left > 0) begin
+      place = "in mid-list";
+      if (node_beat == 0 && list_records_accepted == 0) begin
+        place = "at a list boundary";
+      end
+      message = {message, $sformatf(" Node stream stuck %s with %0d beats to take (node_valid %b, node_ready %b).",
+                                    place, stop_node_beats_left, node_valid, node_ready_seen)};
+    end
+    if (stop_target_beats_left > 0) begin
+      place = "in mid-group";
+      if (target_beat == 0 && group_targets_accepted == 0) begin
+        place = "at a group boundary";
+      end
+      message = {message, $sformatf(" Target stream stuck %s with %0d beats to take (tgt_valid %b, tgt_ready %b).",
+                                    place, stop_target_beats_left, tgt_valid, tgt_ready_seen)};
+    end
+    if (expected_beats.size() > beats_after) begin
+      message = {message, $sformatf(" %0d result beats of accepted work missing.",
+                                    expected_beats.size() - beats_after)};
+    end
+    register_read(REG_STATUS, status);
+    message = {message, $sformatf(" STATUS %h (BUSY %b, BANK0 %0d, BANK1 %0d).", status, status[STATUS_BUSY],
+                                  status[3:2], status[5:4])};
+    fail(message);
+    $display("BENCH lists accepted %0d (record %0d of the next), groups accepted %0d (target %0d of the next)",
+             lists_accepted, list_records_accepted, groups_accepted, group_targets_accepted);
+  endtask
+
+  // Until both streams have taken what they owe and only beats_after result
+  // beats are left, with a bound on cycles in which nothing moves
+  task automatic wait_stop_complete(int beats_after, string what, output logic stuck);
+    longint moved;
+    longint progress;
+    longint longest;
+    stuck = 1'b0;
+    moved = stream_beats_accepted + result_beats_received;
+    progress = core_cycle;
+    longest = 0;
+    while (stop_node_beats_left > 0 || stop_target_beats_left > 0 || expected_beats.size() > beats_after) begin
+      @(posedge ck_core);
+      if (stream_beats_accepted + result_beats_received != moved) begin
+        moved = stream_beats_accepted + result_beats_received;
+        progress = core_cycle;
+      end
+      if (core_cycle - progress > longest) begin
+        longest = core_cycle - progress;
+      end
+      if (core_cycle - progress >= longint'(STOP_PROGRESS_BOUND)) begin
+        report_stop_hang(beats_after, what);
+        stuck = 1'b1;
+        return;
+      end
+    end
+    $display("FIGURE stop_longest_quiet_cycles %0d", longest);
+  endtask
+
+  // Both streams level at their boundaries: closed for STOP_CLOSED_CYCLES
+  // with the next list and group offered, then the engine idle
+  task automatic check_stopped(int lists_expected, int groups_expected, int records_waiting, int targets_waiting,
+                               string what);
+    if (lists_accepted != lists_expected || groups_accepted != groups_expected) begin
+      fail($sformatf("%s: %0d lists and %0d groups accepted, expected %0d and %0d", what, lists_accepted,
+                     groups_accepted, lists_expected, groups_expected));
+    end
+    wait_core_cycles(STOP_CLOSED_CYCLES);
+    if (node_records.size() != records_waiting || node_beat != 0) begin
+      fail($sformatf("%s: node stream took %0d beats of the list offered after its boundary", what,
+                     4 * (records_waiting - node_records.size()) + node_beat));
+    end
+    if (target_queue.size() != targets_waiting || target_beat != 0) begin
+      fail($sformatf("%s: target stream took %0d beats of the group offered after its boundary", what,
+                     2 * (targets_waiting - target_queue.size()) + target_beat));
+    end
+    settle_and_check({what, ", stopped"});
+  endtask
+
+  task automatic random_list(int nodes, output logic [255:0] list[$]);
+    list = {};
+    repeat (nodes) begin
+      list.push_back(random_node(64));
+    end
+  endtask
+
+  task automatic random_group(int targets, output position_t group[$]);
+    group = {};
+    repeat (targets) begin
+      group.push_back(random_target(8));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Node stream ahead: two lists in the banks and a third in staging, then
+  // ENABLE of 0 before any target
+
+  task automatic run_stop_nodes_ahead();
+    logic [255:0] list[$];
+    position_t group[$];
+    int sizes[3];
+    int lists_before;
+    int groups_before;
+    int third_beats;
+    logic stuck;
+    string what;
+    what = "stop_nodes_ahead";
+    sizes = '{16, 16, 64};
+    start_engine(STOP_SCALE);
+    lists_before = lists_accepted;
+    groups_before = groups_accepted;
+
+    foreach (sizes[index]) begin
+      random_list(sizes[index], list);
+      send_list(list);
+    end
+    wait_stream_stall(1'b1, 4000, what);
+    wait_register_bits(REG_STATUS, 32'h7E, 32'h2A, 64, {what, ": BUSY with BANK0 and BANK1 full"});
+    third_beats = 4 * list_records_accepted + node_beat;
+    $display("BENCH %s: node_ready fell after %0d beats of the third list", what, third_beats);
+    if (lists_accepted != lists_before + 2 || third_beats == 0 || third_beats >= 4 * sizes[2]) begin
+      fail($sformatf("%s: %0d lists and %0d beats of the next accepted before the stop, expected 2 and part of one",
+                     what, lists_accepted - lists_before, third_beats));
+      return;
+    end
+
+    register_write(REG_CTRL, 32'd0);
+    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, {what, ": ENABLE of 0"});
+    if (4 * list_records_accepted + node_beat != third_beats) begin
+      fail($sformatf("%s: node stream moved before any group was offered", what));
+    end
+
+    // The groups that the lists wait for, then a job behind both boundaries
+    arm_stop_watch(4 * sizes[2] - third_beats, 3 * 4 * 2);
+    random_list(8, list);
+    send_list(list);
+    for (int index = 0; index < 3; index++) begin
+      random_group(4, group);
+      send_group(group, STOP_SCALE);
+    end
+    random_group(4, group);
+    send_group(group, STOP_SCALE);
+    wait_stop_complete(3 * 4, what, stuck);
+    if (stuck) begin
+      return;
+    end
+    check_stopped(lists_before + 3, groups_before + 3, 8, 4, what);
+
+    stop_watch_on = 1'b0;
+    register_write(REG_CTRL, 32'd1);
+    wait_drained(3000, {what, ", after ENABLE again"});
+    settle_and_check(what);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Target stream ahead: part of a group in the tiles and the port, then
+  // ENABLE of 0 before its list
+
+  task automatic run_stop_targets_ahead();
+    logic [255:0] list[$];
+    position_t group[$];
+    int lists_before;
+    int groups_before;
+    int group_beats;
+    logic stuck;
+    string what;
+    what = "stop_targets_ahead";
+    start_engine(STOP_SCALE);
+    lists_before = lists_accepted;
+    groups_before = groups_accepted;
+
+    random_group(33, group);
+    send_group(group, STOP_SCALE);
+    wait_stream_stall(1'b0, 4000, what);
+    wait_register_bits(REG_STATUS, 32'h7E, 32'h02, 64, {what, ": BUSY with targets and no list"});
+    group_beats = 2 * group_targets_accepted + target_beat;
+    $display("BENCH %s: tgt_ready fell after %0d beats of the group", what, group_beats);
+    if (groups_accepted != groups_before || group_beats == 0 || group_beats >= 2 * 33) begin
+      fail($sformatf("%s: %0d beats of the group accepted before the stop, expected part of it", what,
+                     group_beats));
+      return;
+    end
+
+    register_write(REG_CTRL, 32'd0);
+    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, {what, ": ENABLE of 0"});
+    if (2 * group_targets_accepted + target_beat != group_beats) begin
+      fail($sformatf("%s: target stream moved before the list was offered", what));
+    end
+
+    // The list that the group waits for, then a job behind both boundaries
+    arm_stop_watch(4 * 10, 2 * 33 - group_beats);
+    random_group(3, group);
+    send_group(group, STOP_SCALE);
+    random_list(10, list);
+    send_list(list);
+    random_list(5, list);
+    send_list(list);
+    wait_stop_complete(3 * 3, what, stuck);
+    if (stuck) begin
+      return;
+    end
+    check_stopped(lists_before + 1, groups_before + 1, 5, 3, what);
+
+    stop_watch_on = 1'b0;
+    register_write(REG_CTRL, 32'd1);
+    wait_drained(3000, {what, ", after ENABLE again"});
+    settle_and_check(what);
+  endtask
+
+  initial begin
+    wait (run_go);
+    if (test_name == "stop_nodes_ahead") begin
+      run_stop_nodes_ahead();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "stop_targets_ahead") begin
+      run_stop_targets_ahead();
+      run_finished = 1'b1;
+    end
+  end
