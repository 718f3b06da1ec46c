diff -ruN a/tb/fpe_indication_runs.svh b/tb/fpe_indication_runs.svh
--- a/tb/fpe_indication_runs.svh
+++ b/tb/fpe_indication_runs.svh
@@ -3,6 +3,12 @@
   localparam int INDICATION_NODES = 32;
   localparam int INDICATION_TRIALS = 12;
   localparam int MINIMUM_ITERATIONS = 8;
+
+  // Trials go on past the fixed ones until each kind that a run requires has
+  // been met. Each bound is three times the most trials that a run ran with
+  // jitter seeds 4 to 43: 14 in indication_fab and 12 in reset_minimum.
+  localparam int INDICATION_TRIAL_BOUND = 42;
+  localparam int MINIMUM_ITERATION_BOUND = 36;
   localparam logic [31:0] STATUS_COPY_BITS = 32'h3E;
 
   // Reads around an assertion: the first sixteen always before it, E0 at
@@ -29,6 +35,12 @@
   int sync_pending_checked = 0;
   int core_reset_held_reads = 0;
 
+  // Trials run when each kind was first met, 0 while it is not
+  int trials_until_quiet = 0;
+  int trials_until_event = 0;
+  int trials_until_enable_held = 0;
+  int trials_until_sync_pending = 0;
+
   function automatic real copy_zero_ns();
     return 5.0 * FAB_PERIOD_NS;
   endfunction
@@ -495,20 +507,16 @@
   // trials and after rst_core_n in even ones, since the copy cannot be read
   // while rst_fab_n holds the slave.
 
-  task automatic indication_trial(logic fab, int trial, real phase_ns);
+  task automatic indication_trial(logic fab, logic core, int aim, int trial, real phase_ns);
     ahb_request_t requests[$];
     ahb_request_t after[$];
     realtime assert_ns;
-    logic core;
     logic enabled;
-    int aim;
     string what;
     string port;
-    core = !fab || trial % 2 == 0;
     port = !fab ? "rst_core_n" : core ? "rst_core_n, then rst_fab_n" : "rst_fab_n";
     what = $sformatf("%s trial %0d at %0.2f ns after a ck_fab edge", port, trial, phase_ns);
     indication_work(what);
-    aim = (fab ? trial / 2 : trial) % 3 == 0 ? AIM_QUIET : AIM_EVENT;
 
     if (core) begin
       core_assertion(aim, phase_ns, what, assert_ns);
@@ -577,6 +585,43 @@
     end
   endtask
 
+  // The kinds met so far, and the trials run when each was first met
+  function automatic logic indication_kinds_met();
+    return indication_quiet_trials > 0 && indication_event_trials > 0;
+  endfunction
+
+  function automatic void note_trial_kinds(int trials);
+    if (trials_until_quiet == 0 && indication_quiet_trials > 0) begin
+      trials_until_quiet = trials;
+    end
+    if (trials_until_event == 0 && indication_event_trials > 0) begin
+      trials_until_event = trials;
+    end
+    if (trials_until_enable_held == 0 && enable_writes_held > 0) begin
+      trials_until_enable_held = trials;
+    end
+    if (trials_until_sync_pending == 0 && sync_pending_checked > 0) begin
+      trials_until_sync_pending = trials;
+    end
+  endfunction
+
+  // A kind still missing at the bound fails the run by name
+  function automatic void check_trial_bound(string run, int trials, int bound);
+    $display("FIGURE trials_run %0d", trials);
+    $display("FIGURE trials_until_quiet %0d", trials_until_quiet);
+    $display("FIGURE trials_until_event %0d", trials_until_event);
+    if (trials < bound) begin
+      return;
+    end
+    if (indication_quiet_trials == 0) begin
+      fail($sformatf("%s: bound of %0d trials reached, no trial saw a status event at E-2 to E0 and none at E1 or E2",
+                     run, bound));
+    end
+    if (indication_event_trials == 0) begin
+      fail($sformatf("%s: bound of %0d trials reached, no trial saw a status event at E1 or E2", run, bound));
+    end
+  endfunction
+
   // Both kinds of trial must have been met
   task automatic check_trial_kinds(string run);
     $display("FIGURE indication_quiet_trials %0d", indication_quiet_trials);
@@ -589,13 +634,29 @@
     end
   endtask
 
+  // The twelve phases, then trials that repeat them, each with rst_core_n
+  // and aimed at the kind still missing, until both kinds have been met
   task automatic run_indication(logic fab);
     real phase_ns;
+    logic core;
+    int aim;
+    int trial;
     start_engine(8'd30);
-    for (int trial = 0; trial < INDICATION_TRIALS; trial++) begin
-      phase_ns = 0.3 + real'(trial) * 9.4 / real'(INDICATION_TRIALS - 1);
-      indication_trial(fab, trial, phase_ns);
+    trial = 0;
+    while (trial < INDICATION_TRIALS || (!indication_kinds_met() && trial < INDICATION_TRIAL_BOUND)) begin
+      phase_ns = 0.3 + real'(trial % INDICATION_TRIALS) * 9.4 / real'(INDICATION_TRIALS - 1);
+      if (trial < INDICATION_TRIALS) begin
+        core = !fab || trial % 2 == 0;
+        aim = (fab ? trial / 2 : trial) % 3 == 0 ? AIM_QUIET : AIM_EVENT;
+      end else begin
+        core = 1'b1;
+        aim = indication_event_trials == 0 ? AIM_EVENT : AIM_QUIET;
+      end
+      indication_trial(fab, core, aim, trial, phase_ns);
+      trial++;
+      note_trial_kinds(trial);
     end
+    check_trial_bound(fab ? "indication_fab" : "indication_core", trial, INDICATION_TRIAL_BOUND);
     $display("FIGURE indication_trials %0d", indication_trials_done);
     $display("FIGURE indication_first_zero_latest_ns %0.2f", indication_first_zero_max_ns);
     $display("FIGURE core_reset_last_read_after_release_ns %0.2f", indication_core_reset_last_ns);
@@ -613,8 +674,9 @@
   // Resets of the minimum length, alone and together, with overflow toggles
   // at 1 and their bits clear, and an access in the first cycle after each.
   // Iteration 5 asserts rst_core_n first and rst_fab_n after the reads.
+  // Later iterations take the tables' row given, with the aim given.
 
-  task automatic reset_minimum_iteration(int iteration);
+  task automatic reset_minimum_iteration(int iteration, int row, int aim);
     ahb_request_t after[$];
     logic core;
     logic fab;
@@ -633,22 +695,25 @@
               "rst_core_n", "rst_core_n"};
     first_access = '{0, 2, 1, 2, 3, 0, 3, 1};
     aims = '{AIM_EVENT, 0, 0, AIM_QUIET, 0, AIM_EVENT, AIM_EVENT, AIM_QUIET};
-    core = iteration % 3 != 1 || iteration >= 6;
-    fab = iteration == 1 || iteration == 2 || iteration == 4 || iteration == 5;
-    core_first = core && (!fab || iteration == 5);
-    core_late_ns = iteration % 2 == 0 ? 0.0 : 3.1;
-    phase_ns = 0.35 + real'(iteration) * 1.25;
+    if (iteration < MINIMUM_ITERATIONS) begin
+      aim = aims[row];
+    end
+    core = row % 3 != 1 || row >= 6;
+    fab = row == 1 || row == 2 || row == 4 || row == 5;
+    core_first = core && (!fab || row == 5);
+    core_late_ns = row % 2 == 0 ? 0.0 : 3.1;
+    phase_ns = 0.35 + real'(iteration % MINIMUM_ITERATIONS) * 1.25;
     scale = 8'(random_range(24, 34));
-    what = $sformatf("minimum %s, iteration %0d", kinds[iteration], iteration);
+    what = $sformatf("minimum %s, iteration %0d", kinds[row], iteration);
 
     // Toggles at 1: OVF x, y and z and, in two iterations, LIST_OVF, each bit cleared
     send_overflow_job(3'b111);
-    if (iteration == 0 || iteration == 5) begin
+    if (row == 0 || row == 5) begin
       send_long_list_job(LIST_LIMIT + 1, scale_register);
     end
     wait_drained(4000, what);
     wait_register_bits(REG_OVF, 32'h7, 32'h7, 64, {what, ": OVF before the reset"});
-    if (iteration == 0 || iteration == 5) begin
+    if (row == 0 || row == 5) begin
       wait_register_bits(REG_STATUS, 32'h100, 32'h100, 64, {what, ": LIST_OVF before the reset"});
     end
     register_write(REG_OVF, 32'd7);
@@ -660,7 +725,7 @@
     // read across it; rst_fab_n just after an edge of ck_fab, so it holds
     // exactly 16 of them
     if (core_first) begin
-      core_assertion(aims[iteration], phase_ns, what, assert_ns);
+      core_assertion(aim, phase_ns, what, assert_ns);
     end
     if (fab) begin
       @(posedge ck_fab);
@@ -676,7 +741,7 @@
     end
 
     // The first access after the release, then ENABLE written, CTRL and STATUS read
-    case (first_access[iteration])
+    case (first_access[row])
       0: after.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
       1: after.push_back(ahb_word(1'b0, REG_STATUS, 32'd0));
       2: after.push_back(ahb_word(1'b1, REG_SCALE, {24'd0, scale}));
@@ -688,7 +753,7 @@
       after.push_back(ahb_word(1'b0, REG_CTRL, 32'd0));
     end
     release_and_check(core, fab, core_late_ns, assert_ns, after, what, enabled);
-    if (first_access[iteration] == 2) begin
+    if (first_access[row] == 2) begin
       scale_register = scale;
     end
     if (!enabled) begin
@@ -718,10 +783,33 @@
     settle_and_check(what);
   endtask
 
+  function automatic logic minimum_kinds_met();
+    return indication_kinds_met() && enable_writes_held > 0 && sync_pending_checked > 0;
+  endfunction
+
+  // The eight iterations, then rst_core_n alone as in iterations 6 and 7 in
+  // turn, aimed at the kind still missing, until every kind has been met
   task automatic run_reset_minimum();
+    int iteration;
+    int aim;
     start_engine(8'd30);
-    for (int iteration = 0; iteration < MINIMUM_ITERATIONS; iteration++) begin
-      reset_minimum_iteration(iteration);
+    iteration = 0;
+    while (iteration < MINIMUM_ITERATIONS || (!minimum_kinds_met() && iteration < MINIMUM_ITERATION_BOUND)) begin
+      aim = indication_event_trials == 0 || indication_quiet_trials > 0 ? AIM_EVENT : AIM_QUIET;
+      reset_minimum_iteration(iteration, iteration < MINIMUM_ITERATIONS ? iteration : 6 + iteration % 2, aim);
+      iteration++;
+      note_trial_kinds(iteration);
+    end
+    check_trial_bound("reset_minimum", iteration, MINIMUM_ITERATION_BOUND);
+    $display("FIGURE trials_until_enable_held %0d", trials_until_enable_held);
+    $display("FIGURE trials_until_sync_pending_checked %0d", trials_until_sync_pending);
+    if (iteration >= MINIMUM_ITERATION_BOUND && enable_writes_held == 0) begin
+      fail($sformatf("reset_minimum: bound of %0d trials reached, no ENABLE write met CORE_RESET at 1",
+                     MINIMUM_ITERATION_BOUND));
+    end
+    if (iteration >= MINIMUM_ITERATION_BOUND && sync_pending_checked == 0) begin
+      fail($sformatf("reset_minimum: bound of %0d trials reached, no STATUS read checked SYNC_PENDING after %0s",
+                     MINIMUM_ITERATION_BOUND, "a write in the reset's tail"));
     end
     $display("FIGURE enable_writes_held %0d", enable_writes_held);
     $display("FIGURE enable_writes_taken %0d", enable_writes_taken);
