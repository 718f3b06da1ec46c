diff -ruN a/tb/fpe_counter_runs.svh b/tb/fpe_counter_runs.svh
--- a/tb/fpe_counter_runs.svh
+++ b/tb/fpe_counter_runs.svh
@@ -211,6 +211,13 @@
     settle_and_check(what);
   endtask
 
+  // From release 1.5 a read ending at E3 or E4, the third or fourth ck_fab
+  // edge after the assertion, may still return the copy from before it, so
+  // the reads in the reset start with one ending at E5.
+  task automatic skip_copy_clear();
+    repeat (3) @(posedge ck_fab);
+  endtask
+
   task automatic run_count_core_reset();
     start_engine(8'd30);
 
@@ -218,7 +225,7 @@
     count_mid_traffic("core reset 1");
     #(0.9);
     counter_reset_assert(1'b1, 1'b0);
-    @(posedge ck_fab);
+    skip_copy_clear();
     fork
       #(reset_length_ns());
       begin
@@ -241,7 +248,7 @@
     #(2.3);
     counter_reset_assert(1'b1, 1'b0);
     result_hold_low = 1'b0;
-    @(posedge ck_fab);
+    skip_copy_clear();
     fork
       #(reset_length_ns());
       begin
diff -ruN a/tb/fpe_indication_runs.svh b/tb/fpe_indication_runs.svh
--- a/tb/fpe_indication_runs.svh
+++ b/tb/fpe_indication_runs.svh
@@ -0,0 +1,763 @@
+// Release 1.5: runs of the core's reset indication, included into a copy of fpe_tb
+
+  localparam int INDICATION_NODES = 32;
+  localparam int INDICATION_TRIALS = 12;
+  localparam int MINIMUM_ITERATIONS = 8;
+  localparam logic [31:0] STATUS_COPY_BITS = 32'h3E;
+
+  // Reads around an assertion: the first sixteen always before it, E0 at
+  // slots 16 to 23, and at least eight after it, all within the minimum length
+  localparam int AIM_READS = 32;
+  localparam int AIM_FIRST_SLOT = 16;
+  localparam int AIM_LAST_SLOT = 23;
+
+  // Trials by what falls between the assertion and the copy's clear
+  localparam int AIM_QUIET = 0;
+  localparam int AIM_EVENT = 1;
+
+  // The bench takes read data at the falling ck_fab edge before a data phase
+  // ends, so an assertion in the last half cycle before E1 falls within its setup time
+  localparam real CORE_RESET_SETUP_NS = FAB_PERIOD_NS / 2.0;
+
+  int indication_quiet_trials = 0;
+  int indication_event_trials = 0;
+  int indication_trials_done = 0;
+  real indication_first_zero_max_ns = 0.0;
+  real indication_core_reset_last_ns = 0.0;
+  int enable_writes_held = 0;
+  int enable_writes_taken = 0;
+  int sync_pending_checked = 0;
+  int core_reset_held_reads = 0;
+
+  function automatic real copy_zero_ns();
+    return 5.0 * FAB_PERIOD_NS;
+  endfunction
+
+  function automatic real core_reset_clear_ns();
+    return 6.0 * FAB_PERIOD_NS;
+  endfunction
+
+  // Edge E_k of a data phase ending at reply_ns, E1 being the first ck_fab edge after assert_ns
+  function automatic int fab_edge_index(realtime reply_ns, realtime assert_ns);
+    return int'($floor((reply_ns - fab_edge_after(assert_ns)) / FAB_PERIOD_NS + 0.5)) + 1;
+  endfunction
+
+  function automatic logic [31:0] copy_bits(logic [4:0] address, logic [31:0] data);
+    return address == REG_STATUS ? data & STATUS_COPY_BITS : data;
+  endfunction
+
+  // Before E0 can fall, INTERACTIONS is read back to back so that every load shows
+  function automatic logic [4:0] aim_address(int slot);
+    if (slot < AIM_FIRST_SLOT) begin
+      return slot == 1 ? REG_STATUS : slot == 2 ? REG_CTRL : REG_INTERACTIONS;
+    end
+    if (slot % 8 == 3) begin
+      return REG_STATUS;
+    end
+    if (slot % 8 == 7) begin
+      return REG_CTRL;
+    end
+    return REG_INTERACTIONS;
+  endfunction
+
+  // A job of 16 targets, so INTERACTIONS steps by NUM_TILES a node, and its passes running
+  task automatic indication_work(string what);
+    int lists_before;
+    int groups_before;
+    lists_before = lists_accepted;
+    groups_before = groups_accepted;
+    send_random_job(INDICATION_NODES, 4 * NUM_TILES, 512, scale_register);
+    for (int count = 0; count < 3000 && (lists_accepted == lists_before || groups_accepted == groups_before);
+         count++) begin
+      @(posedge ck_core);
+    end
+    if (lists_accepted == lists_before || groups_accepted == groups_before) begin
+      fail({what, ": the job was not accepted"});
+    end
+    wait_core_cycles(12);
+  endtask
+
+  // A count that some edge of the job can hold, from the first count read
+  function automatic logic valid_count(logic [31:0] count, logic [31:0] base);
+    return count >= base && (count - base) % NUM_TILES == 0 && count - base <= 32'(INDICATION_NODES * 4 * NUM_TILES);
+  endfunction
+
+  // ------------------------------------------------------------------
+  // The assertion is placed while the reads run. A load of the copy at an
+  // edge L shows as a change in the INTERACTIONS read that ends at L + T_fab.
+  // The next load follows at L + 5·T_fab at the earliest: the acknowledge
+  // needs three ck_core edges (more than T_fab), the snapshot then waits for
+  // a ck_fab edge and the copy for three more. So a load seen at E-2 to E0
+  // leaves no status event at E1 or E2 (a quiet trial). A trial aimed at an
+  // event puts E1 one shortest round seen after the last load, since a
+  // synchronizer that resolves late only lengthens a round.
+
+  task automatic aim_assertion(ahb_request_t requests[$], int aim, real phase_ns, logic core, logic fab,
+                               output realtime assert_ns);
+    realtime loads[$];
+    realtime last_ns;
+    realtime reply_ns;
+    realtime edge0_ns;
+    realtime round_ns;
+    realtime shortest_ns;
+    logic [31:0] last_value;
+    logic have_value;
+    logic chosen;
+    int seen;
+    int slot;
+    int edge0_slot;
+    have_value = 1'b0;
+    chosen = 1'b0;
+    seen = 0;
+    last_ns = 0.0;
+    last_value = '0;
+    edge0_ns = 0.0;
+    shortest_ns = 0.0;
+    // Replies are taken just after each edge, once the sequence has pushed them
+    #(0.01);
+    while (!chosen) begin
+      while (ahb_replies.size() <= seen) begin
+        @(posedge ck_fab);
+        #(0.01);
+      end
+      slot = seen;
+      seen++;
+      reply_ns = ahb_reply_times[slot];
+      if (requests[slot].address == REG_INTERACTIONS) begin
+        if (have_value && ahb_replies[slot].rdata != last_value) begin
+          if (aim == AIM_QUIET && slot >= AIM_FIRST_SLOT && reply_ns - last_ns <= 2.0 * FAB_PERIOD_NS + 0.01) begin
+            edge0_ns = reply_ns;
+            chosen = 1'b1;
+          end
+          if (reply_ns - last_ns <= FAB_PERIOD_NS + 0.01) begin
+            loads.push_back(reply_ns - FAB_PERIOD_NS);
+          end
+          if (loads.size() >= 2) begin
+            round_ns = loads[loads.size() - 1] - loads[loads.size() - 2];
+            if (round_ns > 4.5 * FAB_PERIOD_NS && round_ns < 9.5 * FAB_PERIOD_NS
+                && (shortest_ns == 0.0 || round_ns < shortest_ns)) begin
+              shortest_ns = round_ns;
+            end
+          end
+          if (aim == AIM_EVENT && !chosen && shortest_ns > 0.0) begin
+            edge0_ns = loads[loads.size() - 1] + shortest_ns - FAB_PERIOD_NS;
+            edge0_slot = slot + int'((edge0_ns - reply_ns) / FAB_PERIOD_NS);
+            chosen = edge0_slot >= AIM_FIRST_SLOT && edge0_slot <= AIM_LAST_SLOT && reply_ns - last_ns <= FAB_PERIOD_NS + 0.01;
+          end
+        end
+        last_value = ahb_replies[slot].rdata;
+        last_ns = reply_ns;
+        have_value = 1'b1;
+      end
+      if (!chosen && slot >= AIM_LAST_SLOT) begin
+        edge0_ns = reply_ns;
+        chosen = 1'b1;
+      end
+    end
+    #(edge0_ns + phase_ns - $realtime - 0.05);
+    reset_assert(core, fab);
+    assert_ns = $realtime;
+  endtask
+
+  // Reads around the first assertion, of rst_core_n, by the edge E_k at which each ends
+  task automatic check_assertion_reads(ahb_request_t requests[$], realtime assert_ns, string what);
+    logic [31:0] data;
+    logic [31:0] copy;
+    logic [31:0] count_before;
+    logic [31:0] count_copy;
+    logic [31:0] status_copy;
+    logic [31:0] last_count;
+    realtime last_count_ns;
+    realtime reply_ns;
+    realtime first_zero_ns;
+    logic have_count;
+    logic count_known;
+    logic status_known;
+    logic zero_seen;
+    logic core_reset_seen;
+    logic quiet;
+    logic event_met;
+    logic is_status;
+    logic is_copy;
+    int edge_number;
+    int reads_in_reset;
+    int quiet_reads;
+    logic [31:0] count_base;
+    count_base = ahb_replies[0].rdata;
+    have_count = 1'b0;
+    count_before = '0;
+    count_copy = '0;
+    status_copy = '0;
+    last_count = '0;
+    last_count_ns = 0.0;
+    count_known = 1'b0;
+    status_known = 1'b0;
+    zero_seen = 1'b0;
+    core_reset_seen = 1'b0;
+    quiet = 1'b0;
+    event_met = 1'b0;
+    reads_in_reset = 0;
+    quiet_reads = 0;
+    first_zero_ns = -1.0;
+
+    // A load seen at E-2 to E0: no status event can fall at E1 or E2
+    foreach (ahb_replies[slot]) begin
+      edge_number = fab_edge_index(ahb_reply_times[slot], assert_ns);
+      if (requests[slot].address != REG_INTERACTIONS || edge_number > 1) begin
+        continue;
+      end
+      if (have_count && ahb_replies[slot].rdata != last_count && fab_edge_index(last_count_ns, assert_ns) >= -2) begin
+        quiet = 1'b1;
+      end
+      last_count = ahb_replies[slot].rdata;
+      last_count_ns = ahb_reply_times[slot];
+      have_count = 1'b1;
+    end
+
+    foreach (ahb_replies[slot]) begin
+      data = ahb_replies[slot].rdata;
+      reply_ns = ahb_reply_times[slot];
+      edge_number = fab_edge_index(reply_ns, assert_ns);
+      is_status = requests[slot].address == REG_STATUS;
+      is_copy = requests[slot].address != REG_CTRL;
+      copy = copy_bits(requests[slot].address, data);
+      checks_done++;
+      if (ahb_replies[slot].error !== 1'b0 || $isunknown(data)) begin
+        fail($sformatf("%s: read at E%0d gave %h (error %b)", what, edge_number, data, ahb_replies[slot].error));
+        return;
+      end
+
+      // Before the assertion: whole counts in order, the core running
+      if (edge_number <= 0) begin
+        if (requests[slot].address == REG_INTERACTIONS) begin
+          if (!valid_count(data, count_base) || data < count_before || data == 0) begin
+            fail($sformatf("%s: INTERACTIONS %h at E%0d before the assertion, after %h", what, data,
+                           edge_number, count_before));
+          end
+          count_before = data;
+        end else if (is_status && (data[STATUS_CORE_RESET] !== 1'b0 || data[STATUS_BUSY] !== 1'b1)) begin
+          fail($sformatf("%s: STATUS %h at E%0d before the assertion", what, data, edge_number));
+        end else if (requests[slot].address == REG_CTRL && data !== 32'd1) begin
+          fail($sformatf("%s: CTRL %h at E%0d before the assertion", what, data, edge_number));
+        end
+        continue;
+      end
+      reads_in_reset++;
+
+      // STATUS.CORE_RESET: 1 from E1 (unless the assertion met E1's setup time) and it stays 1
+      if (is_status) begin
+        if ((edge_number >= 2 || core_reset_seen || fab_edge_after(assert_ns) - assert_ns >= CORE_RESET_SETUP_NS)
+            && data[STATUS_CORE_RESET] !== 1'b1) begin
+          fail($sformatf("%s: STATUS.CORE_RESET 0 in a read ending at E%0d (%0.2f ns after the assertion)", what,
+                         edge_number, reply_ns - assert_ns));
+        end
+        core_reset_seen |= data[STATUS_CORE_RESET];
+      end
+
+      // CTRL.ENABLE: cleared by the reset, 0 in every read from E2 on
+      if (!is_copy) begin
+        if (edge_number >= 2 && data !== 32'd0) begin
+          fail($sformatf("%s: CTRL %h in a read ending at E%0d", what, data, edge_number));
+        end
+        continue;
+      end
+
+      // The copy: as it was before the assertion, or 0, and 0 from E5 on
+      if (copy == 32'd0) begin
+        if (edge_number == 1) begin
+          fail($sformatf("%s: %h read at E1, the copy from before the assertion expected", what, data));
+        end
+        if (quiet && edge_number <= 3) begin
+          fail($sformatf("%s: %h at E%0d with the last status event at E-2 to E0, the copy from before the %0s",
+                         what, data, edge_number, "assertion expected"));
+        end
+        if (!zero_seen) begin
+          first_zero_ns = reply_ns - assert_ns;
+        end
+        zero_seen = 1'b1;
+        if (edge_number == 2 || edge_number == 3) begin
+          event_met = 1'b1;
+        end
+        continue;
+      end
+      if (edge_number == 2 || edge_number == 3) begin
+        quiet_reads++;
+      end
+      if (zero_seen) begin
+        fail($sformatf("%s: %h at E%0d, after a read of 0", what, data, edge_number));
+      end
+      if (edge_number >= 5 || reply_ns - assert_ns >= copy_zero_ns()) begin
+        fail($sformatf("%s: %h in a read ending at E%0d, %0.2f ns after the assertion (bound %0.1f ns)", what,
+                       data, edge_number, reply_ns - assert_ns, copy_zero_ns()));
+      end
+      if (is_status) begin
+        if (data[STATUS_BUSY] !== 1'b1) begin
+          fail($sformatf("%s: STATUS %h at E%0d, a bank state without BUSY", what, data, edge_number));
+        end
+        if (status_known && copy != status_copy) begin
+          fail($sformatf("%s: STATUS copy %h at E%0d, %h before", what, copy, edge_number, status_copy));
+        end
+        status_copy = copy;
+        status_known = 1'b1;
+      end else begin
+        if (!valid_count(data, count_base) || data < count_before) begin
+          fail($sformatf("%s: INTERACTIONS %h at E%0d, not a count the job held after %h", what, data,
+                         edge_number, count_before));
+        end
+        if (count_known && data != count_copy) begin
+          fail($sformatf("%s: INTERACTIONS %h at E%0d, %h before", what, data, edge_number, count_copy));
+        end
+        count_copy = data;
+        count_known = 1'b1;
+      end
+    end
+
+    if (quiet && quiet_reads == 0) begin
+      fail({what, ": no copy read at E2 or E3 in a quiet trial"});
+    end
+    if (quiet) begin
+      indication_quiet_trials++;
+    end
+    if (event_met) begin
+      indication_event_trials++;
+    end
+    $display("BENCH %s: %0s", what, quiet ? "quiet" : event_met ? "event at E1 or E2" : "neither");
+    if (reads_in_reset < 8 || fab_edge_index(ahb_reply_times[ahb_replies.size() - 1], assert_ns) < 8) begin
+      fail($sformatf("%s: only %0d reads after the assertion", what, reads_in_reset));
+    end
+    if (!zero_seen) begin
+      fail({what, ": no read returned 0 in the reset"});
+    end else if (first_zero_ns > indication_first_zero_max_ns) begin
+      indication_first_zero_max_ns = first_zero_ns;
+    end
+  endtask
+
+  // rst_core_n asserted between edges of ck_fab while INTERACTIONS, STATUS and CTRL are read
+  task automatic core_assertion(int aim, real phase_ns, string what, output realtime assert_ns);
+    ahb_request_t requests[$];
+    for (int slot = 0; slot < AIM_READS; slot++) begin
+      requests.push_back(ahb_word(1'b0, aim_address(slot), 32'd0));
+    end
+    @(posedge ck_fab);
+    fork
+      ahb_sequence(requests);
+      aim_assertion(requests, aim, phase_ns, 1'b1, 1'b0, assert_ns);
+    join
+    check_assertion_reads(requests, assert_ns, what);
+    indication_trials_done++;
+  endtask
+
+  // Accesses from the first ck_fab cycle after the last release. The core
+  // leaves reset two or three ck_core edges after it and the indication falls
+  // two or three ck_fab edges later, so STATUS.CORE_RESET reads 1 up to the
+  // second ck_fab edge after the second ck_core edge. It reads 0 in every read
+  // ending more than 6·T_fab after the release. A CTRL or SCALE write waits
+  // with SYNC_PENDING until the edge after the decision falls, which is two or
+  // three ck_fab edges after the indication, so SYNC_PENDING reads 1 in every
+  // read ending up to three edges after a read of CORE_RESET at 1.
+  task automatic release_and_check(logic core, logic fab, real core_late_ns, realtime assert_ns,
+                                   ahb_request_t requests[$], string what, output logic enabled);
+    realtime release_ns;
+    realtime core_edge_ns;
+    realtime indication_ns;
+    realtime reply_ns;
+    realtime last_set_ns;
+    realtime first_write_ns;
+    logic [31:0] data;
+    logic core_reset_clear;
+    int held_checked;
+    int read_slot;
+    int clear_seen_slot;
+    int set_seen_slot;
+    if (fab) begin
+      reset_release_fab();
+      fab_reset_watch = 1'b0;
+      if (core) begin
+        #(core_late_ns);
+        reset_release_core();
+      end
+    end else begin
+      reset_release_core();
+    end
+    release_ns = $realtime;
+    $display("BENCH %s: reset held %0.2f ns", what, release_ns - assert_ns);
+    fork
+      begin
+        repeat (2) @(posedge ck_core);
+        core_edge_ns = $realtime;
+      end
+      ahb_sequence(requests);
+    join
+    indication_ns = fab_edge_after(core_edge_ns) + FAB_PERIOD_NS;
+
+    // CORE_RESET from the release on, and copies at 0
+    core_reset_clear = 1'b0;
+    held_checked = 0;
+    clear_seen_slot = -1;
+    set_seen_slot = -1;
+    last_set_ns = -1.0;
+    first_write_ns = -1.0;
+    foreach (ahb_replies[slot]) begin
+      data = ahb_replies[slot].rdata;
+      reply_ns = ahb_reply_times[slot];
+      checks_done++;
+      if (ahb_replies[slot].error !== 1'b0 || ahb_replies[slot].waits != 0) begin
+        fail($sformatf("%s: access %0d after the release answered ERROR or waited", what, slot + 1));
+      end
+      if (requests[slot].write) begin
+        if (first_write_ns < 0.0 && requests[slot].address inside {REG_CTRL, REG_SCALE}) begin
+          first_write_ns = reply_ns;
+        end
+        continue;
+      end
+      if (requests[slot].address == REG_STATUS) begin
+        if (reply_ns <= indication_ns + 0.01) begin
+          held_checked++;
+          if (data[STATUS_CORE_RESET] !== 1'b1) begin
+            fail($sformatf("%s: STATUS.CORE_RESET 0 in read %0d, %0.2f ns after the release, by the %0s edge", what,
+                           slot + 1, reply_ns - release_ns, "second ck_fab edge after the second ck_core"));
+          end
+        end
+        if (reply_ns > release_ns + core_reset_clear_ns() && data[STATUS_CORE_RESET] !== 1'b0) begin
+          fail($sformatf("%s: STATUS.CORE_RESET 1 in read %0d, %0.2f ns after the release (bound %0.1f ns)", what,
+                         slot + 1, reply_ns - release_ns, core_reset_clear_ns()));
+        end
+        if (core_reset_clear && data[STATUS_CORE_RESET] !== 1'b0) begin
+          fail($sformatf("%s: STATUS.CORE_RESET 1 again in read %0d", what, slot + 1));
+        end
+        if (first_write_ns >= 0.0 && last_set_ns >= 0.0 && reply_ns <= last_set_ns + 3.0 * FAB_PERIOD_NS + 0.01) begin
+          sync_pending_checked++;
+          if (data[STATUS_SYNC_PENDING] !== 1'b1) begin
+            fail($sformatf("%s: SYNC_PENDING 0 in read %0d, %0.2f ns after a read of CORE_RESET at 1", what,
+                           slot + 1, reply_ns - last_set_ns));
+          end
+        end
+        if (data[STATUS_CORE_RESET] === 1'b1 && reply_ns - release_ns > indication_core_reset_last_ns) begin
+          indication_core_reset_last_ns = reply_ns - release_ns;
+        end
+        if (data[STATUS_CORE_RESET] === 1'b0 && clear_seen_slot < 0) begin
+          clear_seen_slot = slot;
+        end
+        if (data[STATUS_CORE_RESET] === 1'b1) begin
+          set_seen_slot = slot;
+          last_set_ns = reply_ns;
+        end
+        core_reset_clear |= data[STATUS_CORE_RESET] === 1'b0;
+      end
+      if (requests[slot].address inside {REG_STATUS, REG_INTERACTIONS, REG_LIST_LEN}
+          && copy_bits(requests[slot].address, data) !== 32'd0) begin
+        fail($sformatf("%s: %h from %h in read %0d after the release, before any work", what, data,
+                       requests[slot].address, slot + 1));
+      end
+    end
+    core_reset_held_reads += held_checked;
+    if (ahb_reply_times[requests.size() - 1] <= release_ns + core_reset_clear_ns() || clear_seen_slot < 0) begin
+      fail({what, ": the reads did not span the release's bound"});
+    end
+
+    // ENABLE written while CORE_RESET reads 1 stays 0, and is taken once it reads 0
+    enabled = 1'b0;
+    foreach (requests[slot]) begin
+      if (!(requests[slot].write && requests[slot].address == REG_CTRL)) begin
+        continue;
+      end
+      read_slot = -1;
+      for (int next = slot + 1; next < requests.size() && read_slot < 0; next++) begin
+        if (requests[next].address == REG_CTRL && !requests[next].write) begin
+          read_slot = next;
+        end
+      end
+      if (read_slot < 0) begin
+        continue;
+      end
+      data = ahb_replies[read_slot].rdata;
+      checks_done++;
+      if (set_seen_slot > read_slot && data !== 32'd0) begin
+        fail($sformatf("%s: ENABLE written %0.2f ns after the release, with CORE_RESET reading 1 later, reads %h",
+                       what, ahb_reply_times[slot] - release_ns, data));
+      end
+      if (clear_seen_slot >= 0 && clear_seen_slot < slot && data !== 32'd1) begin
+        fail($sformatf("%s: ENABLE written %0.2f ns after the release, after CORE_RESET read 0, reads %h", what,
+                       ahb_reply_times[slot] - release_ns, data));
+      end
+      if (data === 32'd1) begin
+        enable_writes_taken++;
+      end else begin
+        enable_writes_held++;
+      end
+      enabled = data === 32'd1;
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Resets at twelve phases of ck_fab while a job's passes run. rst_core_n
+  // alone in indication_core. In indication_fab, rst_fab_n alone in odd
+  // trials and after rst_core_n in even ones, since the copy cannot be read
+  // while rst_fab_n holds the slave.
+
+  task automatic indication_trial(logic fab, int trial, real phase_ns);
+    ahb_request_t requests[$];
+    ahb_request_t after[$];
+    realtime assert_ns;
+    logic core;
+    logic enabled;
+    int aim;
+    string what;
+    string port;
+    core = !fab || trial % 2 == 0;
+    port = !fab ? "rst_core_n" : core ? "rst_core_n, then rst_fab_n" : "rst_fab_n";
+    what = $sformatf("%s trial %0d at %0.2f ns after a ck_fab edge", port, trial, phase_ns);
+    indication_work(what);
+    aim = (fab ? trial / 2 : trial) % 3 == 0 ? AIM_QUIET : AIM_EVENT;
+
+    if (core) begin
+      core_assertion(aim, phase_ns, what, assert_ns);
+    end else begin
+      // rst_fab_n alone: the reads end at E0, since the slave is held in reset from t0
+      for (int slot = 0; slot < 10; slot++) begin
+        requests.push_back(ahb_word(1'b0, slot % 3 == 2 ? REG_STATUS : REG_INTERACTIONS, 32'd0));
+      end
+      @(posedge ck_fab);
+      ahb_sequence(requests);
+      #(fab_edge_after($realtime - FAB_PERIOD_NS) + phase_ns - $realtime - 0.05);
+      reset_assert(1'b0, 1'b1);
+      assert_ns = $realtime;
+      check_assertion_reads_before(requests, assert_ns, what);
+    end
+    if (fab) begin
+      if (core) begin
+        @(posedge ck_fab);
+        #(0.1);
+        reset_assert(1'b1, 1'b1);
+      end
+      fab_reset_watch = 1'b1;
+    end
+
+    // Held for the minimum length, then released between edges of ck_fab
+    after.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+    repeat (10) begin
+      after.push_back(ahb_word(1'b0, REG_STATUS, 32'd0));
+    end
+    after.push_back(ahb_word(1'b0, REG_LIST_LEN, 32'd0));
+    after.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+    #(reset_length_ns());
+    if (!fab) begin
+      @(posedge ck_fab);
+      #(1.7);
+    end
+    release_and_check(core, fab, 0.0, assert_ns, after, what, enabled);
+
+    // The engine again
+    wait_core_out_of_reset(what);
+    register_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL after the reset"});
+    start_engine(8'd30);
+  endtask
+
+  // Reads that all end at or before E0: whole counts in order, the core running
+  task automatic check_assertion_reads_before(ahb_request_t requests[$], realtime assert_ns, string what);
+    logic [31:0] count_before;
+    logic [31:0] count_base;
+    count_before = '0;
+    count_base = ahb_replies[0].rdata;
+    foreach (ahb_replies[slot]) begin
+      checks_done++;
+      if (ahb_replies[slot].error !== 1'b0 || fab_edge_index(ahb_reply_times[slot], assert_ns) > 0) begin
+        fail($sformatf("%s: read %0d before the assertion answered ERROR or ended after it", what, slot + 1));
+      end else if (requests[slot].address == REG_INTERACTIONS) begin
+        if (!valid_count(ahb_replies[slot].rdata, count_base) || ahb_replies[slot].rdata < count_before
+            || ahb_replies[slot].rdata == 0) begin
+          fail($sformatf("%s: INTERACTIONS %h before the assertion, after %h", what, ahb_replies[slot].rdata,
+                         count_before));
+        end
+        count_before = ahb_replies[slot].rdata;
+      end else if (ahb_replies[slot].rdata[STATUS_CORE_RESET] !== 1'b0
+                   || ahb_replies[slot].rdata[STATUS_BUSY] !== 1'b1) begin
+        fail($sformatf("%s: STATUS %h before the assertion", what, ahb_replies[slot].rdata));
+      end
+    end
+  endtask
+
+  // Both kinds of trial must have been met
+  task automatic check_trial_kinds(string run);
+    $display("FIGURE indication_quiet_trials %0d", indication_quiet_trials);
+    $display("FIGURE indication_event_trials %0d", indication_event_trials);
+    if (indication_quiet_trials == 0) begin
+      fail({run, ": no trial saw a status event at E-2 to E0 and none at E1 or E2"});
+    end
+    if (indication_event_trials == 0) begin
+      fail({run, ": no trial saw a status event at E1 or E2"});
+    end
+  endtask
+
+  task automatic run_indication(logic fab);
+    real phase_ns;
+    start_engine(8'd30);
+    for (int trial = 0; trial < INDICATION_TRIALS; trial++) begin
+      phase_ns = 0.3 + real'(trial) * 9.4 / real'(INDICATION_TRIALS - 1);
+      indication_trial(fab, trial, phase_ns);
+    end
+    $display("FIGURE indication_trials %0d", indication_trials_done);
+    $display("FIGURE indication_first_zero_latest_ns %0.2f", indication_first_zero_max_ns);
+    $display("FIGURE core_reset_last_read_after_release_ns %0.2f", indication_core_reset_last_ns);
+    $display("FIGURE core_reset_reads_before_the_indication_falls %0d", core_reset_held_reads);
+    check_trial_kinds(fab ? "indication_fab" : "indication_core");
+    if (fab && fab_reset_reads < INDICATION_TRIALS * 15) begin
+      fail($sformatf("read data watched in only %0d cycles of rst_fab_n", fab_reset_reads));
+    end
+    indication_work("the last job");
+    wait_drained(4000, "the last job");
+    settle_and_check("indication");
+  endtask
+
+  // ------------------------------------------------------------------
+  // Resets of the minimum length, alone and together, with overflow toggles
+  // at 1 and their bits clear, and an access in the first cycle after each.
+  // Iteration 5 asserts rst_core_n first and rst_fab_n after the reads.
+
+  task automatic reset_minimum_iteration(int iteration);
+    ahb_request_t after[$];
+    logic core;
+    logic fab;
+    logic core_first;
+    real core_late_ns;
+    real phase_ns;
+    realtime assert_ns;
+    logic [7:0] scale;
+    logic [31:0] data;
+    logic enabled;
+    string what;
+    string kinds[MINIMUM_ITERATIONS];
+    int first_access[MINIMUM_ITERATIONS];
+    int aims[MINIMUM_ITERATIONS];
+    kinds = '{"rst_core_n", "rst_fab_n", "both resets", "rst_core_n", "rst_fab_n", "rst_core_n, then rst_fab_n",
+              "rst_core_n", "rst_core_n"};
+    first_access = '{0, 2, 1, 2, 3, 0, 3, 1};
+    aims = '{AIM_EVENT, 0, 0, AIM_QUIET, 0, AIM_EVENT, AIM_EVENT, AIM_QUIET};
+    core = iteration % 3 != 1 || iteration >= 6;
+    fab = iteration == 1 || iteration == 2 || iteration == 4 || iteration == 5;
+    core_first = core && (!fab || iteration == 5);
+    core_late_ns = iteration % 2 == 0 ? 0.0 : 3.1;
+    phase_ns = 0.35 + real'(iteration) * 1.25;
+    scale = 8'(random_range(24, 34));
+    what = $sformatf("minimum %s, iteration %0d", kinds[iteration], iteration);
+
+    // Toggles at 1: OVF x, y and z and, in two iterations, LIST_OVF, each bit cleared
+    send_overflow_job(3'b111);
+    if (iteration == 0 || iteration == 5) begin
+      send_long_list_job(LIST_LIMIT + 1, scale_register);
+    end
+    wait_drained(4000, what);
+    wait_register_bits(REG_OVF, 32'h7, 32'h7, 64, {what, ": OVF before the reset"});
+    if (iteration == 0 || iteration == 5) begin
+      wait_register_bits(REG_STATUS, 32'h100, 32'h100, 64, {what, ": LIST_OVF before the reset"});
+    end
+    register_write(REG_OVF, 32'd7);
+    register_write(REG_STATUS, 32'h100);
+    register_expect(REG_OVF, 32'h7, 32'd0, {what, ": OVF cleared"});
+    indication_work(what);
+
+    // rst_core_n first, at a phase of ck_fab with INTERACTIONS, STATUS and CTRL
+    // read across it; rst_fab_n just after an edge of ck_fab, so it holds
+    // exactly 16 of them
+    if (core_first) begin
+      core_assertion(aims[iteration], phase_ns, what, assert_ns);
+    end
+    if (fab) begin
+      @(posedge ck_fab);
+      #(0.1);
+      reset_assert(core, 1'b1);
+      if (!core_first) begin
+        assert_ns = $realtime;
+      end
+      fab_reset_watch = 1'b1;
+      #(reset_length_ns() - DRIVE_DELAY_NS - 0.15);
+    end else begin
+      #(assert_ns + reset_length_ns() - $realtime);
+    end
+
+    // The first access after the release, then ENABLE written, CTRL and STATUS read
+    case (first_access[iteration])
+      0: after.push_back(ahb_word(1'b0, REG_INTERACTIONS, 32'd0));
+      1: after.push_back(ahb_word(1'b0, REG_STATUS, 32'd0));
+      2: after.push_back(ahb_word(1'b1, REG_SCALE, {24'd0, scale}));
+      default: after.push_back(ahb_word(1'b1, REG_CTRL, 32'd1));
+    endcase
+    repeat (7) begin
+      after.push_back(ahb_word(1'b0, REG_STATUS, 32'd0));
+      after.push_back(ahb_word(1'b1, REG_CTRL, 32'd1));
+      after.push_back(ahb_word(1'b0, REG_CTRL, 32'd0));
+    end
+    release_and_check(core, fab, core_late_ns, assert_ns, after, what, enabled);
+    if (first_access[iteration] == 2) begin
+      scale_register = scale;
+    end
+    if (!enabled) begin
+      fail({what, ": ENABLE not taken after CORE_RESET read 0"});
+      register_write(REG_CTRL, 32'd1);
+    end
+    enable_register = 1'b1;
+    streams_closed = 1'b0;
+
+    // No false OVF or LIST_OVF, SCALE as written, and new work
+    for (int count = 0; count < 30; count++) begin
+      register_read(count % 2 == 0 ? REG_OVF : REG_STATUS, data);
+      checks_done++;
+      if (count % 2 == 0 && (data[2:0] & ~ovf_uncertain) !== (ovf_expected & ~ovf_uncertain)) begin
+        fail($sformatf("%s: OVF %b after the reset, expected %b", what, data[2:0], ovf_expected));
+        break;
+      end
+      if (count % 2 == 1 && !list_ovf_uncertain && data[STATUS_LIST_OVF] !== list_ovf_expected) begin
+        fail($sformatf("%s: LIST_OVF %b after the reset", what, data[STATUS_LIST_OVF]));
+        break;
+      end
+    end
+    register_expect(REG_SCALE, 32'hFFFF_FFFF, {24'd0, scale_register}, {what, ": SCALE"});
+    wait_status(STATUS_SYNC_PENDING, 1'b0, 64, {what, ": ENABLE reaching the core"});
+    send_random_job(5, 3, 64, scale_register);
+    wait_drained(3000, what);
+    settle_and_check(what);
+  endtask
+
+  task automatic run_reset_minimum();
+    start_engine(8'd30);
+    for (int iteration = 0; iteration < MINIMUM_ITERATIONS; iteration++) begin
+      reset_minimum_iteration(iteration);
+    end
+    $display("FIGURE enable_writes_held %0d", enable_writes_held);
+    $display("FIGURE enable_writes_taken %0d", enable_writes_taken);
+    $display("FIGURE sync_pending_reads_checked %0d", sync_pending_checked);
+    $display("FIGURE core_reset_last_read_after_release_ns %0.2f", indication_core_reset_last_ns);
+    $display("FIGURE core_reset_reads_before_the_indication_falls %0d", core_reset_held_reads);
+    $display("FIGURE indication_first_zero_latest_ns %0.2f", indication_first_zero_max_ns);
+    check_trial_kinds("reset_minimum");
+    if (enable_writes_held == 0) begin
+      fail("no ENABLE write met CORE_RESET at 1");
+    end
+    if (sync_pending_checked == 0) begin
+      fail("no STATUS read checked SYNC_PENDING after a write in the reset's tail");
+    end
+  endtask
+
+  initial begin
+    wait (run_go);
+    if (test_name == "indication_core") begin
+      run_indication(1'b0);
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "indication_fab") begin
+      run_indication(1'b1);
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "reset_minimum") begin
+      run_reset_minimum();
+      run_finished = 1'b1;
+    end
+  end
diff -ruN a/tb/fpe_tb.sv b/tb/fpe_tb.sv
--- a/tb/fpe_tb.sv
+++ b/tb/fpe_tb.sv
@@ -2663,6 +2663,7 @@
   // Runs of the extra bench alone
 `include "fpe_counter_runs.svh"
 `include "fpe_tile_special_runs.svh"
+`include "fpe_indication_runs.svh"
 
   initial begin
     wait (run_go);
@@ -2757,7 +2758,7 @@
     if (!(test_name inside {"workload", "random", "backpressure", "scale", "overflow", "core_reset", "fab_reset",
                             "extremes", "short", "regs", "reset_cross", "count_workload", "count_random",
                             "count_core_reset", "count_fab_reset", "count_lag", "count_lag_floor",
-                            "tile_specials"})) begin
+                            "tile_specials", "indication_core", "indication_fab", "reset_minimum"})) begin
       fail($sformatf("no run named %s", test_name));
       run_finished = 1'b1;
     end
