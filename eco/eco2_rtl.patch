diff -ruN a/rtl/fpe_cdc.sv b/rtl/fpe_cdc.sv
--- a/rtl/fpe_cdc.sv
+++ b/rtl/fpe_cdc.sv
@@ -6,6 +6,9 @@
 // the toggle synchronizers, so the indication is raised before any toggle of
 // a core reset arrives and has fallen before any later toggle does.
 // Release 1.2: the status snapshot also carries the interaction counter.
+// Release 1.5: the copy's clear, the status and overflow events and the
+// CTRL and SCALE launch take the indication through a ck_fab synchronizer, so
+// that each of them decides at one edge.
 module fpe_cdc (
   input  logic            ck_core,
   input  logic            rst_core_n,
@@ -39,6 +42,7 @@
   localparam int INDICATOR_STAGES = TOGGLE_STAGES - 1;
 
   logic        core_running;
+  logic        core_in_reset_sync;
   logic        config_request_q;
   logic        config_dirty_q;
   logic [8:0]  config_snapshot_q;
@@ -83,6 +87,17 @@
 
   assign core_in_reset = ~core_running;
 
+  // The indication rises asynchronously with either reset. Its decision lags
+  // it by two ck_fab edges, one less than a toggle of the core's reset needs
+  // to arrive, so it still masks every such toggle.
+  fpe_sync #(
+    .STAGES (INDICATOR_STAGES)
+  ) u_indication_sync (
+    .clk (ck_fab),
+    .d   (core_in_reset),
+    .q   (core_in_reset_sync)
+  );
+
   // The reference flops below have no reset. Each follows its synchronizer in
   // every cycle, also while either domain is in reset, and an event counts
   // only while neither is, so a reset raises no event.
@@ -97,7 +112,7 @@
   );
 
   assign config_idle = config_request_q == config_ack_sync;
-  assign config_launch = config_dirty_q & config_idle & ~core_in_reset;
+  assign config_launch = config_dirty_q & config_idle & ~core_in_reset_sync;
   assign sync_pending = config_dirty_q | ~config_idle;
 
   always_ff @(posedge ck_fab or negedge rst_fab_n) begin
@@ -174,12 +189,12 @@
     status_reference_q <= status_request_sync;
   end
 
-  assign status_event = (status_request_sync ^ status_reference_q) & ~core_in_reset;
+  assign status_event = (status_request_sync ^ status_reference_q) & ~core_in_reset_sync;
 
   always_ff @(posedge ck_fab or negedge rst_fab_n) begin
     if (!rst_fab_n) begin
       status_copy_q <= 46'd0;
-    end else if (core_in_reset) begin
+    end else if (core_in_reset_sync) begin
       status_copy_q <= 46'd0;
     end else if (status_event) begin
       status_copy_q <= status_snapshot_q;
@@ -215,7 +230,7 @@
     overflow_reference_q <= overflow_sync;
   end
 
-  assign overflow_event_seen = (overflow_sync ^ overflow_reference_q) & {4{~core_in_reset}};
+  assign overflow_event_seen = (overflow_sync ^ overflow_reference_q) & {4{~core_in_reset_sync}};
   assign overflow_event_fab = overflow_event_seen[2:0];
   assign list_overflow_event_fab = overflow_event_seen[3];
 
