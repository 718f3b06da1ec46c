diff -ruN a/tb/fpe_indication_runs.svh b/tb/fpe_indication_runs.svh
--- a/tb/fpe_indication_runs.svh
+++ b/tb/fpe_indication_runs.svh
@@ -1,4 +1,5 @@
-// Release 1.5: runs of the core's reset indication, included into a copy of fpe_tb
+// Release 1.5: runs of the core's reset indication, included into a copy of fpe_tb. Release 1.6
+// holds the status snapshot through a core reset: the runs take its outcome, and snapshot_hold is new.
 
   localparam int INDICATION_NODES = 32;
   localparam int INDICATION_TRIALS = 12;
@@ -34,6 +35,8 @@
   int enable_writes_taken = 0;
   int sync_pending_checked = 0;
   int core_reset_held_reads = 0;
+  int indication_late_decisions = 0;
+  int indication_events_at_e3 = 0;
 
   // Trials run when each kind was first met, 0 while it is not
   int trials_until_quiet = 0;
@@ -171,6 +174,32 @@
     assert_ns = $realtime;
   endtask
 
+  // The decision rises late, from E3, only through the synchronizers' jitter
+  // model (scan_in[18]). Without it the copy is cleared at E3 and reads 0 at E4.
+  function automatic logic decision_may_be_late();
+    return scan_in[18] === 1'b1;
+  endfunction
+
+  // Release 1.6: the copy switches once, to the snapshot of the round in
+  // flight, and the first read that shows it ends at E2 or E3, or at E4 after
+  // a status event at E3 when the decision is late. A change seen between
+  // reads ending at E_before and E_after narrows that edge to
+  // (before, after]; the reads are whole only while some edge remains.
+  function automatic logic switch_within(int earlier, int later, inout int first, inout int last);
+    if (earlier + 1 > first) begin
+      first = earlier + 1;
+    end
+    if (later < last) begin
+      last = later;
+    end
+    return first <= last;
+  endfunction
+
+  function automatic string switch_note(logic quiet, logic late);
+    return $sformatf("; a new copy may first show at %0s", quiet ? (late ? "E4 only (quiet trial)"
+                     : "no edge (quiet trial, decision on time)") : late ? "E2 to E4" : "E2 or E3");
+  endfunction
+
   // Reads around the first assertion, of rst_core_n, by the edge E_k at which each ends
   task automatic check_assertion_reads(ahb_request_t requests[$], realtime assert_ns, string what);
     logic [31:0] data;
@@ -194,8 +223,20 @@
     int edge_number;
     int reads_in_reset;
     int quiet_reads;
+    int count_edge;
+    int status_edge;
+    int switch_first;
+    int switch_last;
+    logic load_seen;
+    logic late;
+    logic late_event;
     logic [31:0] count_base;
     count_base = ahb_replies[0].rdata;
+    count_edge = 0;
+    status_edge = 0;
+    load_seen = 1'b0;
+    late = 1'b0;
+    late_event = 1'b0;
     have_count = 1'b0;
     count_before = '0;
     count_copy = '0;
@@ -226,6 +267,21 @@
       have_count = 1'b1;
     end
 
+    // A copy read at E4 that is not 0: the copy is cleared at E4, not E3, so
+    // the decision rose late. A quiet trial's next round loads at E3 at the
+    // earliest, so its new copy can show only at E4, and only then.
+    foreach (ahb_replies[slot]) begin
+      if (requests[slot].address != REG_CTRL && fab_edge_index(ahb_reply_times[slot], assert_ns) == 4
+          && copy_bits(requests[slot].address, ahb_replies[slot].rdata) != 32'd0) begin
+        late = 1'b1;
+      end
+    end
+    if (late && !decision_may_be_late()) begin
+      fail({what, ": a copy read at E4 is not 0 without the jitter model, the decision rose late"});
+    end
+    switch_first = quiet ? 4 : 2;
+    switch_last = late ? 4 : 3;
+
     foreach (ahb_replies[slot]) begin
       data = ahb_replies[slot].rdata;
       reply_ns = ahb_reply_times[slot];
@@ -274,22 +330,18 @@
         continue;
       end
 
-      // The copy: as it was before the assertion, or 0, and 0 from E5 on
+      // The copy: as it was before the assertion, or from E2 or E3 (E4 when
+      // the decision is late) the snapshot of the round in flight, whole;
+      // never 0 before the clear, 0 from E5 on
       if (copy == 32'd0) begin
-        if (edge_number == 1) begin
-          fail($sformatf("%s: %h read at E1, the copy from before the assertion expected", what, data));
-        end
-        if (quiet && edge_number <= 3) begin
-          fail($sformatf("%s: %h at E%0d with the last status event at E-2 to E0, the copy from before the %0s",
-                         what, data, edge_number, "assertion expected"));
+        if (edge_number <= 3) begin
+          fail($sformatf("%s: %0s %h at E%0d, 0 before the copy's clear", what,
+                         is_status ? "STATUS" : "INTERACTIONS", data, edge_number));
         end
         if (!zero_seen) begin
           first_zero_ns = reply_ns - assert_ns;
         end
         zero_seen = 1'b1;
-        if (edge_number == 2 || edge_number == 3) begin
-          event_met = 1'b1;
-        end
         continue;
       end
       if (edge_number == 2 || edge_number == 3) begin
@@ -307,9 +359,14 @@
           fail($sformatf("%s: STATUS %h at E%0d, a bank state without BUSY", what, data, edge_number));
         end
         if (status_known && copy != status_copy) begin
-          fail($sformatf("%s: STATUS copy %h at E%0d, %h before", what, copy, edge_number, status_copy));
+          if (!switch_within(status_edge, edge_number, switch_first, switch_last)) begin
+            fail($sformatf("%s: STATUS copy %h at E%0d, %h before%0s", what, copy, edge_number, status_copy,
+                           switch_note(quiet, late)));
+          end
+          load_seen = 1'b1;
         end
         status_copy = copy;
+        status_edge = edge_number;
         status_known = 1'b1;
       end else begin
         if (!valid_count(data, count_base) || data < count_before) begin
@@ -317,13 +374,33 @@
                          edge_number, count_before));
         end
         if (count_known && data != count_copy) begin
-          fail($sformatf("%s: INTERACTIONS %h at E%0d, %h before", what, data, edge_number, count_copy));
+          if (data < count_copy || !switch_within(count_edge, edge_number, switch_first, switch_last)) begin
+            fail($sformatf("%s: INTERACTIONS %h at E%0d, %h before%0s", what, data, edge_number, count_copy,
+                           switch_note(quiet, late)));
+          end
+          load_seen = 1'b1;
         end
         count_copy = data;
+        count_edge = edge_number;
         count_known = 1'b1;
       end
     end
 
+    // A load seen between two reads after the assertion: a status event at
+    // E1 or E2 if it shows by E3, at E3 if it shows first at E4. A quiet
+    // trial's window starts at E4, so it never meets an event at E1 or E2.
+    if (load_seen) begin
+      if (switch_last <= 3) begin
+        event_met = 1'b1;
+      end else if (switch_first == 4) begin
+        late_event = 1'b1;
+        indication_events_at_e3++;
+      end
+    end
+    if (late) begin
+      indication_late_decisions++;
+    end
+
     if (quiet && quiet_reads == 0) begin
       fail({what, ": no copy read at E2 or E3 in a quiet trial"});
     end
@@ -333,7 +410,8 @@
     if (event_met) begin
       indication_event_trials++;
     end
-    $display("BENCH %s: %0s", what, quiet ? "quiet" : event_met ? "event at E1 or E2" : "neither");
+    $display("BENCH %s: %0s%0s%0s", what, quiet ? "quiet" : event_met ? "event at E1 or E2" : "neither",
+             late_event ? ", then a status event at E3" : "", late ? ", decision late" : "");
     if (reads_in_reset < 8 || fab_edge_index(ahb_reply_times[ahb_replies.size() - 1], assert_ns) < 8) begin
       fail($sformatf("%s: only %0d reads after the assertion", what, reads_in_reset));
     end
@@ -626,6 +704,8 @@
   task automatic check_trial_kinds(string run);
     $display("FIGURE indication_quiet_trials %0d", indication_quiet_trials);
     $display("FIGURE indication_event_trials %0d", indication_event_trials);
+    $display("FIGURE indication_late_decisions %0d", indication_late_decisions);
+    $display("FIGURE indication_events_at_e3 %0d", indication_events_at_e3);
     if (indication_quiet_trials == 0) begin
       fail({run, ": no trial saw a status event at E-2 to E0 and none at E1 or E2"});
     end
@@ -849,3 +929,346 @@
       run_finished = 1'b1;
     end
   end
+
+  // ------------------------------------------------------------------
+  // Release 1.6: snapshot_hold. The core holds a known count C0, and a job
+  // of one node and 1 to NUM_TILES targets steps it once to C1, a power of
+  // two, so the core holds C0 before that edge and C1 after it, at least
+  // five bits apart. The assertion of rst_core_n is aimed so that the first
+  // load that holds C1 falls at E1 or E2. INTERACTIONS is read at every
+  // ck_fab edge, so a change from C0 to C1 between the reads ending at E_k
+  // and E_k+1 is a load at E_k. A read at E4 that is not 0 shows the copy
+  // cleared at E4, so the decision rose late and a load at E3 may show there.
+  // After the release, a new one-node job gives the first count that is not 0.
+
+  localparam int HOLD_CALIBRATIONS = 6;
+  localparam int HOLD_TRIALS = 12;
+  localparam int HOLD_TRIAL_BOUND = 48;
+  localparam int HOLD_READS = 44;
+
+  // From a step job's acceptance to the load that first holds its count
+  real hold_delays_ns[$];
+  int hold_events_e1 = 0;
+  int hold_events_e2 = 0;
+  int hold_events_e3 = 0;
+  int hold_late_decisions = 0;
+  int hold_loads_before = 0;
+  int hold_trials_none = 0;
+  int hold_first_counts = 0;
+
+  // One node to 'targets' targets: a single step of the count
+  task automatic hold_step_job(int targets, string what, output realtime accepted_ns);
+    int lists_before;
+    int groups_before;
+    lists_before = lists_accepted;
+    groups_before = groups_accepted;
+    send_counted_job(1, targets, 64, scale_register);
+    for (int count = 0; count < 400 && (lists_accepted == lists_before || groups_accepted == groups_before);
+         count++) begin
+      @(posedge ck_core);
+    end
+    if (lists_accepted == lists_before || groups_accepted == groups_before) begin
+      fail({what, ": the step job was not accepted"});
+    end
+    accepted_ns = $realtime;
+  endtask
+
+  // A drained job of one target whose count leaves C0 = 2^k - 'step' for k
+  // of 6, 7 or 8, so that the step to C1 = 2^k carries through k bits
+  task automatic hold_base_job(int step, string what);
+    int nodes;
+    nodes = (64 << random_range(0, 2)) - step - int'(count_expected);
+    send_counted_job(nodes, 1, 512, scale_register);
+    wait_drained(4000, what);
+    wait_fab_cycles(20);
+    expect_count({what, ": before the step"});
+  endtask
+
+  // Reads back to back across a step, each C0 or C1, and C1 from the first
+  // read that shows it. Returns the read that first shows C1, or -1.
+  function automatic int hold_check_step(logic [31:0] count_held, logic [31:0] count_stepped, int last_slot,
+                                         string what);
+    int first;
+    first = -1;
+    for (int slot = 0; slot <= last_slot && slot < ahb_replies.size(); slot++) begin
+      checks_done++;
+      if (ahb_replies[slot].error !== 1'b0
+          || (ahb_replies[slot].rdata !== count_held && ahb_replies[slot].rdata !== count_stepped)
+          || (first >= 0 && ahb_replies[slot].rdata !== count_stepped)) begin
+        fail($sformatf("%s: INTERACTIONS %h in read %0d, the core held %h to the step and %h after it", what,
+                       ahb_replies[slot].rdata, slot + 1, count_held, count_stepped));
+        return first;
+      end
+      if (first < 0 && ahb_replies[slot].rdata === count_stepped) begin
+        first = slot;
+      end
+    end
+    return first;
+  endfunction
+
+  // Delays of the first load after a step, without a reset
+  task automatic hold_calibrate(int index);
+    ahb_request_t requests[$];
+    logic [31:0] count_held;
+    realtime accepted_ns;
+    string what;
+    int first;
+    what = $sformatf("hold calibration %0d", index);
+    wait_fab_cycles(20);
+    count_held = count_expected;
+    expect_count({what, ": before the step"});
+    repeat (HOLD_READS) begin
+      requests.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+    end
+    @(posedge ck_fab);
+    fork
+      ahb_sequence(requests);
+      begin
+        wait_fab_cycles(4 + index % 3);
+        hold_step_job(random_range(1, NUM_TILES), what, accepted_ns);
+      end
+    join
+    first = hold_check_step(count_held, count_expected, ahb_replies.size() - 1, what);
+    if (first <= 0) begin
+      fail({what, ": no read showed the step's count"});
+    end else if (ahb_reply_times[first] - ahb_reply_times[first - 1] > FAB_PERIOD_NS + 0.01) begin
+      fail({what, ": the reads were not back to back"});
+    end else begin
+      hold_delays_ns.push_back(ahb_reply_times[first] - FAB_PERIOD_NS - accepted_ns);
+      $display("FIGURE hold_load_after_acceptance_ns %0.2f", hold_delays_ns[hold_delays_ns.size() - 1]);
+    end
+    wait_drained(3000, what);
+  endtask
+
+  // Reads across the assertion: C0 then C1 before it; from E1 the copy
+  // before t0 or, from the read ending at E2 or E3, exactly C1; never 0
+  // before the clear; at E4 0, or what E3 read, or exactly C1 after C0 at E3
+  // when the decision is late; and 0 from E5 on
+  task automatic hold_check_reads(logic [31:0] count_held, logic [31:0] count_stepped, realtime assert_ns,
+                                  string what, output int event_edge, output logic late);
+    logic [31:0] data;
+    logic [31:0] previous;
+    logic zero_seen;
+    int edge_number;
+    int previous_edge;
+    int reads_in_reset;
+    event_edge = -1;
+    late = 1'b0;
+    zero_seen = 1'b0;
+    previous = count_held;
+    previous_edge = -1000;
+    reads_in_reset = 0;
+    foreach (ahb_replies[slot]) begin
+      data = ahb_replies[slot].rdata;
+      edge_number = fab_edge_index(ahb_reply_times[slot], assert_ns);
+      checks_done++;
+      if (ahb_replies[slot].error !== 1'b0 || $isunknown(data)) begin
+        fail($sformatf("%s: read at E%0d gave %h (error %b)", what, edge_number, data, ahb_replies[slot].error));
+        return;
+      end
+      if (edge_number <= 0) begin
+        if ((data !== count_held && data !== count_stepped)
+            || (previous === count_stepped && data !== count_stepped)) begin
+          fail($sformatf("%s: INTERACTIONS %h at E%0d before the assertion, the core held %h and then %h", what,
+                         data, edge_number, count_held, count_stepped));
+        end
+        previous = data;
+        previous_edge = edge_number;
+        continue;
+      end
+      reads_in_reset++;
+      if (edge_number != previous_edge + 1) begin
+        fail($sformatf("%s: read ending at E%0d follows one at E%0d, not back to back", what, edge_number,
+                       previous_edge));
+      end
+      previous_edge = edge_number;
+      if (data == 32'd0) begin
+        if (edge_number <= 3) begin
+          fail($sformatf("%s: INTERACTIONS %h at E%0d, 0 before the copy's clear", what, data, edge_number));
+        end
+        zero_seen = 1'b1;
+        continue;
+      end
+      if (zero_seen || edge_number >= 5) begin
+        fail($sformatf("%s: INTERACTIONS %h at E%0d, after the copy's clear", what, data, edge_number));
+        continue;
+      end
+      // Not 0 at E4: the copy is cleared at E4, the decision rose late
+      if (edge_number == 4) begin
+        late = 1'b1;
+        if (!decision_may_be_late()) begin
+          fail($sformatf("%s: INTERACTIONS %h at E4 without the jitter model, 0 expected", what, data));
+        end
+      end
+      if (data !== previous) begin
+        // A load at E_(k-1): the snapshot of the round in flight, exactly C1
+        // (at E1 a load at E0, before the assertion; at E4 a load at E3,
+        // with the decision late)
+        if (previous !== count_held || data !== count_stepped || edge_number > (late ? 4 : 3)) begin
+          fail($sformatf("%s: INTERACTIONS %h at E%0d, %h before; the round in flight held %h", what, data,
+                         edge_number, previous, count_stepped));
+        end else if (edge_number >= 2) begin
+          event_edge = edge_number - 1;
+        end
+      end
+      previous = data;
+    end
+    if (reads_in_reset < 8 || !zero_seen) begin
+      fail($sformatf("%s: %0d reads after the assertion, %0s", what, reads_in_reset,
+                     zero_seen ? "fewer than 8" : "none of them 0"));
+    end
+  endtask
+
+  // After the release: every read 0 until new work, and the first count
+  // that is not 0 that of one step from 0
+  task automatic hold_after_release(string what);
+    ahb_request_t requests[$];
+    realtime accepted_ns;
+    int first;
+    repeat (HOLD_READS) begin
+      requests.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+    end
+    @(posedge ck_fab);
+    fork
+      ahb_sequence(requests);
+      begin
+        wait_fab_cycles(4);
+        hold_step_job(random_range(1, NUM_TILES), what, accepted_ns);
+      end
+    join
+    first = hold_check_step(32'd0, count_expected, ahb_replies.size() - 1, {what, ", after the release"});
+    if (first < 0) begin
+      fail({what, ": no read after the release showed the new count"});
+    end else begin
+      hold_first_counts++;
+    end
+    wait_drained(3000, what);
+  endtask
+
+  task automatic hold_trial(int trial, int aim_edge);
+    ahb_request_t requests[$];
+    ahb_request_t after[$];
+    logic [31:0] count_held;
+    logic [31:0] stepped;
+    realtime accepted_ns;
+    realtime assert_ns;
+    realtime load_ns;
+    realtime target_ns;
+    logic enabled;
+    int event_edge;
+    logic late;
+    int step;
+    string what;
+    what = $sformatf("hold trial %0d aimed at E%0d", trial, aim_edge);
+    step = random_range(1, NUM_TILES);
+    hold_base_job(step, what);
+    count_held = count_expected;
+    repeat (HOLD_READS) begin
+      requests.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+    end
+    @(posedge ck_fab);
+    fork
+      ahb_sequence(requests);
+      begin
+        wait_fab_cycles(4);
+        hold_step_job(step, what, accepted_ns);
+        stepped = count_expected;
+        // The load at the nearest edge to a calibrated delay; E1 there or one edge before it
+        load_ns = fab_edge_after(accepted_ns + hold_delays_ns[random_range(0, hold_delays_ns.size() - 1)]
+                                 - FAB_PERIOD_NS / 2.0);
+        target_ns = load_ns - real'(aim_edge) * FAB_PERIOD_NS + real'(random_range(5, 95)) / 100.0 * FAB_PERIOD_NS;
+        if (target_ns < $realtime + 0.2) begin
+          target_ns = fab_edge_after($realtime) + 0.5;
+        end
+        #(target_ns - $realtime - 0.05);
+        reset_assert(1'b1, 1'b0);
+        count_expected = '0;
+        assert_ns = $realtime;
+      end
+    join
+    hold_check_reads(count_held, stepped, assert_ns, what, event_edge, late);
+    if (event_edge == 1) begin
+      hold_events_e1++;
+    end else if (event_edge == 2) begin
+      hold_events_e2++;
+    end else if (event_edge == 3) begin
+      hold_events_e3++;
+    end
+    if (late) begin
+      hold_late_decisions++;
+    end
+    foreach (ahb_replies[slot]) begin
+      if (fab_edge_index(ahb_reply_times[slot], assert_ns) == 1 && event_edge < 0) begin
+        if (ahb_replies[slot].rdata === stepped) begin
+          hold_loads_before++;
+        end else begin
+          hold_trials_none++;
+        end
+      end
+    end
+    $display("BENCH %s: %0s%0s", what, event_edge > 0 ? $sformatf("status event at E%0d", event_edge)
+             : "no status event at E1 or E2", late ? ", decision late" : "");
+
+    // Held for the minimum length, released between edges of ck_fab
+    after.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+    repeat (10) begin
+      after.push_back(ahb_word(1'b0, REG_STATUS, 32'd0));
+    end
+    after.push_back(ahb_word(1'b0, REG_LIST_LEN, 32'd0));
+    after.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+    #(reset_length_ns());
+    @(posedge ck_fab);
+    #(1.7);
+    release_and_check(1'b1, 1'b0, 0.0, assert_ns, after, what, enabled);
+    wait_core_out_of_reset(what);
+    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL after the reset"});
+    start_engine(8'd30);
+    hold_after_release(what);
+  endtask
+
+  task automatic run_snapshot_hold();
+    int trial;
+    int aim_edge;
+    start_engine(8'd30);
+    count_expected = '0;
+    for (int index = 0; index < HOLD_CALIBRATIONS; index++) begin
+      hold_calibrate(index);
+    end
+    if (hold_delays_ns.size() == 0) begin
+      fail("snapshot_hold: no calibrated delay");
+      return;
+    end
+    trial = 0;
+    while (trial < HOLD_TRIALS || ((hold_events_e1 == 0 || hold_events_e2 == 0) && trial < HOLD_TRIAL_BOUND)) begin
+      aim_edge = hold_events_e1 < hold_events_e2 ? 1 : hold_events_e2 < hold_events_e1 ? 2 : 1 + trial % 2;
+      hold_trial(trial, aim_edge);
+      trial++;
+    end
+    $display("FIGURE hold_trials %0d", trial);
+    $display("FIGURE hold_events_at_e1 %0d", hold_events_e1);
+    $display("FIGURE hold_events_at_e2 %0d", hold_events_e2);
+    $display("FIGURE hold_events_at_e3 %0d", hold_events_e3);
+    $display("FIGURE hold_late_decisions %0d", hold_late_decisions);
+    $display("FIGURE hold_loads_before_t0 %0d", hold_loads_before);
+    $display("FIGURE hold_first_counts_after_release %0d", hold_first_counts);
+    if (hold_events_e1 == 0) begin
+      fail($sformatf("snapshot_hold: no status event at E1 in %0d trials", trial));
+    end
+    if (hold_events_e2 == 0) begin
+      fail($sformatf("snapshot_hold: no status event at E2 in %0d trials", trial));
+    end
+    if (hold_first_counts != trial) begin
+      fail($sformatf("snapshot_hold: the first count after the release checked in %0d of %0d trials",
+                     hold_first_counts, trial));
+    end
+    wait_drained(4000, "snapshot_hold");
+    settle_and_check("snapshot_hold");
+  endtask
+
+  initial begin
+    wait (run_go);
+    if (test_name == "snapshot_hold") begin
+      run_snapshot_hold();
+      run_finished = 1'b1;
+    end
+  end
diff -ruN a/tb/fpe_tb.sv b/tb/fpe_tb.sv
--- a/tb/fpe_tb.sv
+++ b/tb/fpe_tb.sv
@@ -2758,7 +2758,8 @@
     if (!(test_name inside {"workload", "random", "backpressure", "scale", "overflow", "core_reset", "fab_reset",
                             "extremes", "short", "regs", "reset_cross", "count_workload", "count_random",
                             "count_core_reset", "count_fab_reset", "count_lag", "count_lag_floor",
-                            "tile_specials", "indication_core", "indication_fab", "reset_minimum"})) begin
+                            "tile_specials", "indication_core", "indication_fab", "reset_minimum",
+                            "snapshot_hold"})) begin
       fail($sformatf("no run named %s", test_name));
       run_finished = 1'b1;
     end
