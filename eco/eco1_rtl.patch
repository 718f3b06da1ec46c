diff -ruN a/rtl/fpe_ahb_regs.sv b/rtl/fpe_ahb_regs.sv
--- a/rtl/fpe_ahb_regs.sv
+++ b/rtl/fpe_ahb_regs.sv
@@ -2,7 +2,7 @@
 // word-aligned addresses complete without wait states, and any other size or
 // alignment gets the two-cycle ERROR response. Its flops take rst_fab_n
 // directly, so the slave takes an address phase in the first cycle after the
-// release.
+// release. Release 1.2 adds INTERACTIONS at 0x14.
 module fpe_ahb_regs (
   input  logic        ck_fab,
   input  logic        rst_fab_n,
@@ -25,6 +25,7 @@
   input  logic [1:0]  status_bank0,
   input  logic [1:0]  status_bank1,
   input  logic [8:0]  status_list_length,
+  input  logic [31:0] status_interactions,
   input  logic [2:0]  overflow_event,
   input  logic        list_overflow_event
 );
@@ -34,6 +35,7 @@
   localparam logic [2:0] LIST_LEN = 3'd2;
   localparam logic [2:0] STATUS = 3'd3;
   localparam logic [2:0] OVF = 3'd4;
+  localparam logic [2:0] INTERACTIONS = 3'd5;
 
   logic        transfer;
   logic        legal;
@@ -115,6 +117,7 @@
         LIST_LEN: ahb_hrdata = {23'd0, status_list_length};
         STATUS:   ahb_hrdata = status_word;
         OVF:      ahb_hrdata = {29'd0, overflow_q};
+        INTERACTIONS: ahb_hrdata = status_interactions;
         default:  ahb_hrdata = 32'd0;
       endcase
     end
diff -ruN a/rtl/fpe_broadcast.sv b/rtl/fpe_broadcast.sv
--- a/rtl/fpe_broadcast.sv
+++ b/rtl/fpe_broadcast.sv
@@ -4,7 +4,14 @@
 // SRAMs), and one more stage per arm (B2) drives the tiles, so every tile sees
 // the same latency. The B2 stage also tells the target loader when the tiles
 // have taken their shadow targets.
-module fpe_broadcast (
+//
+// Release 1.2: each node carries its pass's last tile index through the
+// stages, and the interaction counter rises by the pass's target count at
+// each edge at which B2 takes a node for the tiles.
+module fpe_broadcast #(
+  parameter int NUM_TILES = 4,
+  localparam int TILE_BITS = $clog2(NUM_TILES)
+) (
   input  logic         ck_core,
   input  logic         rst_n,
   input  logic         scan_en,
@@ -12,6 +19,8 @@
   input  logic         read_bank,
   input  logic         read_first,
   input  logic         read_last,
+  input  logic                 pass_start,
+  input  logic [TILE_BITS-1:0] pass_last_tile,
   input  logic [207:0] bank0_data,
   input  logic [207:0] bank1_data,
   output logic [1:0]   arm_valid,
@@ -19,7 +28,8 @@
   output logic [1:0]   arm_last,
   output logic [207:0] upper_data,
   output logic [207:0] lower_data,
-  output logic         shadow_release
+  output logic         shadow_release,
+  output logic [31:0]  interactions
 );
 
   logic         output_valid_q;
@@ -43,6 +53,11 @@
   logic         capture0_clock;
   logic         capture1_clock;
   logic         select_clock;
+  logic [TILE_BITS-1:0] read_last_tile_q;
+  logic [TILE_BITS-1:0] output_last_tile_q;
+  logic [TILE_BITS-1:0] capture_last_tile_q;
+  logic [TILE_BITS-1:0] select_last_tile_q;
+  logic [31:0]          interactions_q;
 
   // Read data on the SRAM outputs
   always_ff @(posedge ck_core or negedge rst_n) begin
@@ -59,6 +74,25 @@
     end
   end
 
+  // The pass's last tile index, taken at the pass's start, at the same edge
+  // as the list buffer issues the pass's first read, and moved along with
+  // each node
+  always_ff @(posedge ck_core or negedge rst_n) begin
+    if (!rst_n) begin
+      read_last_tile_q <= '0;
+      output_last_tile_q <= '0;
+      capture_last_tile_q <= '0;
+      select_last_tile_q <= '0;
+    end else begin
+      if (pass_start) begin
+        read_last_tile_q <= pass_last_tile;
+      end
+      output_last_tile_q <= read_last_tile_q;
+      capture_last_tile_q <= output_last_tile_q;
+      select_last_tile_q <= capture_last_tile_q;
+    end
+  end
+
   // Capture beside each bank
   fpe_clock_gate u_capture0_gate (
     .clk_in  (ck_core),
@@ -159,6 +193,17 @@
     end
   end
 
+  // Interactions issued: at each edge at which B2 takes a node for the
+  // tiles, the pass's target count, modulo 2^32
+  always_ff @(posedge ck_core or negedge rst_n) begin
+    if (!rst_n) begin
+      interactions_q <= 32'd0;
+    end else if (select_valid_q) begin
+      interactions_q <= interactions_q + 32'(select_last_tile_q) + 32'd1;
+    end
+  end
+
+  assign interactions = interactions_q;
   assign arm_valid = arm_valid_q;
   assign arm_first = arm_first_q;
   assign arm_last = arm_last_q;
diff -ruN a/rtl/fpe_cdc.sv b/rtl/fpe_cdc.sv
--- a/rtl/fpe_cdc.sv
+++ b/rtl/fpe_cdc.sv
@@ -5,6 +5,7 @@
 // ports, and ck_fab sees it through a reset synchronizer one flop shorter than
 // the toggle synchronizers, so the indication is raised before any toggle of
 // a core reset arrives and has fallen before any later toggle does.
+// Release 1.2: the status snapshot also carries the interaction counter.
 module fpe_cdc (
   input  logic            ck_core,
   input  logic            rst_core_n,
@@ -21,6 +22,7 @@
   output logic [1:0]      status_bank0,
   output logic [1:0]      status_bank1,
   output logic [8:0]      status_list_length,
+  output logic [31:0]     status_interactions,
   output logic [2:0]      overflow_event_fab,
   output logic            list_overflow_event_fab,
   output logic            core_enable,
@@ -28,6 +30,7 @@
   input  logic            busy,
   input  logic [1:0][1:0] bank_state,
   input  logic [8:0]      list_length,
+  input  logic [31:0]     interactions,
   input  logic [2:0]      overflow_event,
   input  logic            list_overflow_event
 );
@@ -48,12 +51,12 @@
   logic        core_enable_q;
   logic [7:0]  core_scale_q;
   logic        status_request_q;
-  logic [13:0] status_snapshot_q;
+  logic [45:0] status_snapshot_q;
   logic        status_ack_sync;
   logic        status_request_sync;
   logic        status_reference_q;
   logic        status_event;
-  logic [13:0] status_copy_q;
+  logic [45:0] status_copy_q;
   logic [3:0]  overflow_toggle_q;
   logic [3:0]  overflow_sync;
   logic [3:0]  overflow_reference_q;
@@ -151,10 +154,10 @@
   always_ff @(posedge ck_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       status_request_q <= 1'b0;
-      status_snapshot_q <= 14'd0;
+      status_snapshot_q <= 46'd0;
     end else if (status_request_q == status_ack_sync) begin
       status_request_q <= ~status_request_q;
-      status_snapshot_q <= {busy, bank_state, list_length};
+      status_snapshot_q <= {interactions, busy, bank_state, list_length};
     end
   end
 
@@ -175,14 +178,15 @@
 
   always_ff @(posedge ck_fab or negedge rst_fab_n) begin
     if (!rst_fab_n) begin
-      status_copy_q <= 14'd0;
+      status_copy_q <= 46'd0;
     end else if (core_in_reset) begin
-      status_copy_q <= 14'd0;
+      status_copy_q <= 46'd0;
     end else if (status_event) begin
       status_copy_q <= status_snapshot_q;
     end
   end
 
+  assign status_interactions = status_copy_q[45:14];
   assign status_busy = status_copy_q[13];
   assign status_bank1 = status_copy_q[12:11];
   assign status_bank0 = status_copy_q[10:9];
diff -ruN a/rtl/fpe_top.sv b/rtl/fpe_top.sv
--- a/rtl/fpe_top.sv
+++ b/rtl/fpe_top.sv
@@ -54,6 +54,8 @@
   logic [1:0]                 status_bank0;
   logic [1:0]                 status_bank1;
   logic [8:0]                 status_list_length;
+  logic [31:0]                status_interactions;
+  logic [31:0]                interactions;
   logic [2:0]                 overflow_event_fab;
   logic                       list_overflow_event_fab;
   logic                       record_valid;
@@ -119,6 +121,7 @@
     .status_bank0            (status_bank0),
     .status_bank1            (status_bank1),
     .status_list_length      (status_list_length),
+    .status_interactions     (status_interactions),
     .overflow_event_fab      (overflow_event_fab),
     .list_overflow_event_fab (list_overflow_event_fab),
     .core_enable             (core_enable),
@@ -126,6 +129,7 @@
     .busy                    (core_busy),
     .bank_state              (bank_state),
     .list_length             (list_length),
+    .interactions            (interactions),
     .overflow_event          (overflow_event),
     .list_overflow_event     (list_overflow)
   );
@@ -153,6 +157,7 @@
     .status_bank0        (status_bank0),
     .status_bank1        (status_bank1),
     .status_list_length  (status_list_length),
+    .status_interactions (status_interactions),
     .overflow_event      (overflow_event_fab),
     .list_overflow_event (list_overflow_event_fab)
   );
@@ -199,7 +204,9 @@
     .busy          (list_busy)
   );
 
-  fpe_broadcast u_broadcast (
+  fpe_broadcast #(
+    .NUM_TILES (NUM_TILES)
+  ) u_broadcast (
     .ck_core        (ck_core),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
@@ -207,6 +214,8 @@
     .read_bank      (read_bank),
     .read_first     (read_first),
     .read_last      (read_last),
+    .pass_start     (pass_start),
+    .pass_last_tile (pass_last_tile),
     .bank0_data     (bank0_data),
     .bank1_data     (bank1_data),
     .arm_valid      (arm_valid),
@@ -214,7 +223,8 @@
     .arm_last       (arm_last),
     .upper_data     (upper_data),
     .lower_data     (lower_data),
-    .shadow_release (shadow_release)
+    .shadow_release (shadow_release),
+    .interactions   (interactions)
   );
 
   // Passes
