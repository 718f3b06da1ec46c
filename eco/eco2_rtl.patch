diff -ruN a/rtl/fpe_cdc.sv b/rtl/fpe_cdc.sv
--- a/rtl/fpe_cdc.sv
+++ b/rtl/fpe_cdc.sv
@@ -6,6 +6,8 @@
 // the toggle synchronizers, so the indication is raised before any toggle of
 // a core reset arrives and has fallen before any later toggle does.
 // Release 1.2: the status snapshot also carries the interaction counter.
+// Release 1.5: every synchronous use of the indication takes it through a
+// ck_fab synchronizer, so that each of them decides at one edge.
 module fpe_cdc (
   input  logic            ck_core,
   input  logic            rst_core_n,
@@ -39,6 +41,7 @@
   localparam int INDICATOR_STAGES = TOGGLE_STAGES - 1;
 
   logic        core_running;
+  logic        core_in_reset_raw;
   logic        config_request_q;
   logic        config_dirty_q;
   logic [8:0]  config_snapshot_q;
@@ -81,7 +84,18 @@
     .rst_out_n (core_running)
   );
 
-  assign core_in_reset = ~core_running;
+  assign core_in_reset_raw = ~core_running;
+
+  // The raw indication rises asynchronously with either reset. Its decision
+  // lags it by two ck_fab edges, one less than a toggle of the core's reset
+  // needs to arrive, so it still masks every such toggle.
+  fpe_sync #(
+    .STAGES (INDICATOR_STAGES)
+  ) u_indication_sync (
+    .clk (ck_fab),
+    .d   (core_in_reset_raw),
+    .q   (core_in_reset)
+  );
 
   // The reference flops below have no reset. Each follows its synchronizer in
   // every cycle, also while either domain is in reset, and an event counts
