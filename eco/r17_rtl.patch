--- a/rtl/fpe_ingest.sv
+++ b/rtl/fpe_ingest.sv
@@ -7,6 +7,7 @@
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         enable,
+  input  logic         group_waiting,
   input  logic         node_valid,
   output logic         node_ready,
   input  logic [63:0]  node_data,
@@ -15,6 +16,7 @@
   output logic [255:0] record_data,
   output logic         record_last,
   input  logic         record_pop,
+  output logic         list_start,
   output logic         busy
 );
 
@@ -41,6 +43,7 @@
   assign port_accept = node_valid & node_ready;
   assign port_list_end = port_accept & (port_beat_q == 2'd3) & node_last;
   assign in_list_next = port_accept ? ~port_list_end : in_list_q;
+  assign list_start = port_accept & ~in_list_q;
 
   always_ff @(posedge ck_core or negedge rst_n) begin
     if (!rst_n) begin
@@ -54,7 +57,8 @@
     end
   end
 
-  // Port registers
+  // Port registers. With ENABLE clear the port still opens at a list boundary
+  // while an accepted group waits for its list.
   fpe_skid_buffer #(
     .WIDTH (65)
   ) u_port (
@@ -64,7 +68,7 @@
     .in_valid     (node_valid),
     .in_ready     (node_ready),
     .in_data      ({port_list_end, node_data}),
-    .in_open_next (enable | in_list_next),
+    .in_open_next (enable | in_list_next | group_waiting),
     .out_valid    (beat_valid),
     .out_ready    (beat_ready),
     .out_data     (beat)
--- a/rtl/fpe_target_loader.sv
+++ b/rtl/fpe_target_loader.sv
@@ -12,6 +12,7 @@
   input  logic                 rst_n,
   input  logic                 scan_en,
   input  logic                 enable,
+  input  logic                 list_waiting,
   input  logic [7:0]           scale,
   input  logic                 tgt_valid,
   output logic                 tgt_ready,
@@ -25,6 +26,7 @@
   output logic [NUM_TILES-1:0] tl_valid,
   output logic [1:0]           tl_word,
   output logic [31:0]          tl_data,
+  output logic                 group_start,
   output logic                 busy
 );
 
@@ -66,6 +68,7 @@
   assign port_group_end = port_accept & port_beat_q & tgt_last;
   assign group_start_next = port_accept ? port_group_end : group_start_q;
   assign beat_scale = group_start_q ? scale : group_scale_q;
+  assign group_start = port_accept & group_start_q;
 
   always_ff @(posedge ck_core or negedge rst_n) begin
     if (!rst_n) begin
@@ -90,7 +93,8 @@
     group_scale_q <= scale;
   end
 
-  // Port registers
+  // Port registers. With ENABLE clear the port still opens at a group boundary
+  // while an accepted list waits for its group.
   fpe_skid_buffer #(
     .WIDTH (73)
   ) u_port (
@@ -100,7 +104,7 @@
     .in_valid     (tgt_valid),
     .in_ready     (tgt_ready),
     .in_data      ({beat_scale, port_group_end, tgt_data}),
-    .in_open_next (enable | ~group_start_next),
+    .in_open_next (enable | ~group_start_next | list_waiting),
     .out_valid    (beat_valid),
     .out_ready    (beat_ready),
     .out_data     (beat)
--- a/rtl/fpe_top.sv
+++ b/rtl/fpe_top.sv
@@ -103,6 +103,12 @@
   logic                       loader_busy;
   logic                       unloader_busy;
   logic                       core_busy;
+  logic                       list_start;
+  logic                       group_start;
+  logic signed [3:0]          pairing_q;
+  logic signed [3:0]          pairing_next;
+  logic                       list_waiting;
+  logic                       group_waiting;
 
   // Crossings and resets
   fpe_cdc u_cdc (
@@ -164,19 +170,21 @@
 
   // Node lists
   fpe_ingest u_ingest (
-    .ck_core      (ck_core),
-    .rst_n        (core_rst_n),
-    .scan_en      (scan_en),
-    .enable       (core_enable),
-    .node_valid   (node_valid),
-    .node_ready   (node_ready),
-    .node_data    (node_data),
-    .node_last    (node_last),
-    .record_valid (record_valid),
-    .record_data  (record_data),
-    .record_last  (record_last),
-    .record_pop   (record_pop),
-    .busy         (ingest_busy)
+    .ck_core       (ck_core),
+    .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
+    .enable        (core_enable),
+    .group_waiting (group_waiting),
+    .node_valid    (node_valid),
+    .node_ready    (node_ready),
+    .node_data     (node_data),
+    .node_last     (node_last),
+    .record_valid  (record_valid),
+    .record_data   (record_data),
+    .record_last   (record_last),
+    .record_pop    (record_pop),
+    .list_start    (list_start),
+    .busy          (ingest_busy)
   );
 
   fpe_list_buffer u_list_buffer (
@@ -227,6 +235,27 @@
     .interactions   (interactions)
   );
 
+  // List and group pairing. Lists started minus groups started tells which
+  // stream is behind, and its port stays open at its boundary while ENABLE is
+  // clear, so that the clean stop never leaves accepted work without a partner.
+  // The ports read the registered count, which keeps each port's ready off
+  // the other port's valid and opens the port behind one cycle after the
+  // start that it must answer.
+  assign pairing_next = pairing_q + $signed({3'd0, list_start}) - $signed({3'd0, group_start});
+  assign list_waiting = pairing_q > 4'sd0;
+  assign group_waiting = pairing_q < 4'sd0;
+
+  always_ff @(posedge ck_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      pairing_q <= 4'sd0;
+    end else begin
+      pairing_q <= pairing_next;
+    end
+  end
+
+  // No wrap of the pairing count
+  assert property (@(posedge ck_core) disable iff (!core_rst_n) pairing_q >= -4'sd7 && pairing_q <= 4'sd6);
+
   // Passes
   fpe_sequencer u_sequencer (
     .ck_core         (ck_core),
@@ -251,6 +280,7 @@
     .rst_n           (core_rst_n),
     .scan_en         (scan_en),
     .enable          (core_enable),
+    .list_waiting    (list_waiting),
     .scale           (core_scale),
     .tgt_valid       (tgt_valid),
     .tgt_ready       (tgt_ready),
@@ -264,6 +294,7 @@
     .tl_valid        (tl_valid),
     .tl_word         (tl_word),
     .tl_data         (tl_data),
+    .group_start     (group_start),
     .busy            (loader_busy)
   );
 
