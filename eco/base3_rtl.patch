diff -ru a/rtl/fpe_broadcast.sv b/rtl/fpe_broadcast.sv
--- a/rtl/fpe_broadcast.sv	2026-12-25 05:19:31.866821277 +0000
+++ b/rtl/fpe_broadcast.sv	2026-12-25 05:41:55.240141858 +0000
@@ -1,8 +1,9 @@
 // Node broadcast from the list buffer to the tiles. The SRAM outputs are
-// captured in flops beside each bank, because the macros' clock-to-output
-// leaves no time for more. The next stage selects the bank (B1, near the
-// SRAMs), and one more stage per arm (B2) drives the tiles, so every tile sees
-// the same latency. The B2 stage also tells the target loader when the tiles
+// captured in the channel between each pair's two banks, one set of flops
+// behind a bank multiplexer, since the macros' clock-to-output leaves time for
+// little more. The next stage (B1, near the SRAMs) registers the node again,
+// and one more stage per arm (B2) drives the tiles, so every tile sees the
+// same latency. The B2 stage also tells the target loader when the tiles
 // have taken their shadow targets.
 //
 // Release 1.2: each node carries its pass's last tile index through the
@@ -37,11 +38,10 @@
   logic         output_first_q;
   logic         output_last_q;
   logic         capture_valid_q;
-  logic         capture_bank_q;
   logic         capture_first_q;
   logic         capture_last_q;
-  logic [207:0] capture0_q;
-  logic [207:0] capture1_q;
+  logic [207:0] read_data;
+  logic [207:0] capture_q;
   logic         select_valid_q;
   logic         select_first_q;
   logic         select_last_q;
@@ -50,8 +50,7 @@
   logic [1:0]   arm_first_q;
   logic [1:0]   arm_last_q;
   logic         shadow_release_q;
-  logic         capture0_clock;
-  logic         capture1_clock;
+  logic [3:0]   capture_clock;
   logic         select_clock;
   logic [TILE_BITS-1:0] read_last_tile_q;
   logic [TILE_BITS-1:0] output_last_tile_q;
@@ -93,44 +92,41 @@
     end
   end
 
-  // Capture beside each bank
-  fpe_clock_gate u_capture0_gate (
-    .clk_in  (ck_core),
-    .enable  (output_valid_q & ~output_bank_q),
-    .scan_en (scan_en),
-    .clk_out (capture0_clock)
-  );
-
-  always_ff @(posedge capture0_clock) begin
-    capture0_q <= bank0_data;
-  end
+  // Capture in each pair's channel
+  // Only one bank is read at a time, so one set of flops serves both. Each
+  // channel's 64 bits have a clock gate of their own, which stands with them
+  // in the channel.
+  assign read_data = output_bank_q ? bank1_data : bank0_data;
+
+  for (genvar channel = 0; channel < 4; channel++) begin : g_capture
+    localparam int LOW = 64 * channel;
+    localparam int HIGH = (channel == 3) ? 207 : 64 * channel + 63;
+
+    fpe_clock_gate u_capture_gate (
+      .clk_in  (ck_core),
+      .enable  (output_valid_q),
+      .scan_en (scan_en),
+      .clk_out (capture_clock[channel])
+    );
 
-  fpe_clock_gate u_capture1_gate (
-    .clk_in  (ck_core),
-    .enable  (output_valid_q & output_bank_q),
-    .scan_en (scan_en),
-    .clk_out (capture1_clock)
-  );
-
-  always_ff @(posedge capture1_clock) begin
-    capture1_q <= bank1_data;
+    always_ff @(posedge capture_clock[channel]) begin
+      capture_q[HIGH:LOW] <= read_data[HIGH:LOW];
+    end
   end
 
   always_ff @(posedge ck_core or negedge rst_n) begin
     if (!rst_n) begin
       capture_valid_q <= 1'b0;
-      capture_bank_q <= 1'b0;
       capture_first_q <= 1'b0;
       capture_last_q <= 1'b0;
     end else begin
       capture_valid_q <= output_valid_q;
-      capture_bank_q <= output_bank_q;
       capture_first_q <= output_first_q;
       capture_last_q <= output_last_q;
     end
   end
 
-  // B1: bank select
+  // B1
   fpe_clock_gate u_select_gate (
     .clk_in  (ck_core),
     .enable  (capture_valid_q),
@@ -139,7 +135,7 @@
   );
 
   always_ff @(posedge select_clock) begin
-    select_data_q <= capture_bank_q ? capture1_q : capture0_q;
+    select_data_q <= capture_q;
   end
 
   always_ff @(posedge ck_core or negedge rst_n) begin
diff -ru a/rtl/fpe_cdc.sv b/rtl/fpe_cdc.sv
--- a/rtl/fpe_cdc.sv	2026-12-25 05:19:31.868121786 +0000
+++ b/rtl/fpe_cdc.sv	2026-12-25 05:41:55.082214604 +0000
@@ -54,6 +54,8 @@
   logic        config_event;
   logic        core_enable_q;
   logic [7:0]  core_scale_q;
+  logic        status_running_q;
+  logic        status_launch;
   logic        status_request_q;
   logic [45:0] status_snapshot_q;
   logic        status_ack_sync;
@@ -166,12 +168,27 @@
     .q   (status_ack_sync)
   );
 
+  // The snapshot has no reset and holds through a core reset, so a status
+  // event on the first ck_fab edges of the reset copies it whole. Loads stop
+  // with the reset through status_running_q, which also holds back the first
+  // request after the release by one edge, so that the reset net itself
+  // never reaches a data pin.
   always_ff @(posedge ck_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
+      status_running_q <= 1'b0;
       status_request_q <= 1'b0;
-      status_snapshot_q <= 46'd0;
-    end else if (status_request_q == status_ack_sync) begin
-      status_request_q <= ~status_request_q;
+    end else begin
+      status_running_q <= 1'b1;
+      if (status_launch) begin
+        status_request_q <= ~status_request_q;
+      end
+    end
+  end
+
+  assign status_launch = status_running_q & (status_request_q == status_ack_sync);
+
+  always_ff @(posedge ck_core) begin
+    if (status_launch) begin
       status_snapshot_q <= {interactions, busy, bank_state, list_length};
     end
   end
diff -ru a/rtl/fpe_delay_line.sv b/rtl/fpe_delay_line.sv
--- a/rtl/fpe_delay_line.sv	2026-12-25 05:19:31.867264438 +0000
+++ b/rtl/fpe_delay_line.sv	2026-12-25 05:41:55.081081028 +0000
@@ -13,9 +13,14 @@
 //
 // The write pointer counts every ck_core edge out of reset. Its reset value
 // only names the first entry written; any start serves alike.
+//
+// Bits cleared in STORED have no register at any stage and read zero at the
+// output. They serve operands whose format fixes those bits as a function of
+// the others, which the reader then restores.
 module fpe_delay_line #(
-  parameter int WIDTH = 16,
-  parameter int DEPTH = 1
+  parameter int             WIDTH = 16,
+  parameter int             DEPTH = 1,
+  parameter bit [WIDTH-1:0] STORED = '1
 ) (
   input  logic             ck_core,
   input  logic             rst_n,
@@ -29,8 +34,14 @@
   localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
 
   if (DEPTH == 1) begin : g_register
-    always_ff @(posedge last_clock) begin
-      data_out <= data_in;
+    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
+      if (STORED[position]) begin : g_stored
+        always_ff @(posedge last_clock) begin
+          data_out[position] <= data_in[position];
+        end
+      end else begin : g_unstored
+        assign data_out[position] = 1'b0;
+      end
     end
   end else begin : g_ring
     logic [POINTER_BITS-1:0] pointer;
@@ -59,8 +70,14 @@
         .clk_out (entry_clock)
       );
 
-      always_ff @(posedge entry_clock) begin
-        held <= data_in;
+      for (genvar position = 0; position < WIDTH; position++) begin : g_bit
+        if (STORED[position]) begin : g_stored
+          always_ff @(posedge entry_clock) begin
+            held[position] <= data_in[position];
+          end
+        end else begin : g_unstored
+          assign held[position] = 1'b0;
+        end
       end
 
       assign entry_q[entry] = held;
@@ -73,8 +90,14 @@
     end
 
     // Last stage
-    always_ff @(posedge last_clock) begin
-      data_out <= entry_q[pointer];
+    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
+      if (STORED[position]) begin : g_stored
+        always_ff @(posedge last_clock) begin
+          data_out[position] <= entry_q[pointer][position];
+        end
+      end else begin : g_unstored
+        assign data_out[position] = 1'b0;
+      end
     end
   end
 
diff -ru a/rtl/fpe_tile.sv b/rtl/fpe_tile.sv
--- a/rtl/fpe_tile.sv	2026-12-25 05:19:31.868069097 +0000
+++ b/rtl/fpe_tile.sv	2026-12-25 05:41:55.082157747 +0000
@@ -26,6 +26,11 @@
 
   localparam int LAST_STAGE = 24;
 
+  // A displacement's magnitude stays below 2^32 (fpe_displace), so that its
+  // exponent is zero or lies in 111 to 143, where exponent bits 6 and 5 are
+  // equal. The displacement's lines do not store bit 6 of each axis.
+  localparam bit [47:0] DISPLACEMENT_STORED = {3{16'hDFFF}};
+
   logic                  node_accept;
   logic [LAST_STAGE:0]   stage_enable;
   logic [LAST_STAGE:0]   stage_clock;
@@ -46,6 +51,9 @@
   logic [47:0]           displacement_2;
   logic [47:0]           displacement_8;
   logic [47:0]           displacement_18;
+  logic [47:0]           displacement_stored_2;
+  logic [47:0]           displacement_stored_8;
+  logic [47:0]           displacement_stored_18;
   logic [95:0]           target_position;
   logic [15:0]           w;
   logic [15:0]           g;
@@ -53,6 +61,20 @@
   logic [15:0]           dqd;
   logic [47:0]           acceleration;
 
+  // Exponent bit 6 of each axis, equal to bit 5
+  function automatic logic [47:0] displacement_restored(logic [47:0] stored);
+    logic [47:0] value;
+    value = stored;
+    for (int axis = 0; axis < 3; axis++) begin
+      value[16*axis+13] = stored[16*axis+12];
+    end
+    return value;
+  endfunction
+
+  assign displacement_2 = displacement_restored(displacement_stored_2);
+  assign displacement_8 = displacement_restored(displacement_stored_8);
+  assign displacement_18 = displacement_restored(displacement_stored_18);
+
   // Chains are stitched after synthesis
   assign scan_out = 4'b0000;
 
@@ -129,39 +151,42 @@
   );
 
   fpe_delay_line #(
-    .WIDTH (48),
-    .DEPTH (1)
+    .WIDTH  (48),
+    .DEPTH  (1),
+    .STORED (DISPLACEMENT_STORED)
   ) u_displacement_delay_2 (
     .ck_core    (ck_core),
     .rst_n      (rst_n),
     .scan_en    (scan_en),
     .last_clock (stage_clock[2]),
     .data_in    (displacement_1),
-    .data_out   (displacement_2)
+    .data_out   (displacement_stored_2)
   );
 
   fpe_delay_line #(
-    .WIDTH (48),
-    .DEPTH (6)
+    .WIDTH  (48),
+    .DEPTH  (6),
+    .STORED (DISPLACEMENT_STORED)
   ) u_displacement_delay_8 (
     .ck_core    (ck_core),
     .rst_n      (rst_n),
     .scan_en    (scan_en),
     .last_clock (stage_clock[8]),
-    .data_in    (displacement_2),
-    .data_out   (displacement_8)
+    .data_in    (displacement_stored_2),
+    .data_out   (displacement_stored_8)
   );
 
   fpe_delay_line #(
-    .WIDTH (48),
-    .DEPTH (10)
+    .WIDTH  (48),
+    .DEPTH  (10),
+    .STORED (DISPLACEMENT_STORED)
   ) u_displacement_delay_18 (
     .ck_core    (ck_core),
     .rst_n      (rst_n),
     .scan_en    (scan_en),
     .last_clock (stage_clock[18]),
-    .data_in    (displacement_8),
-    .data_out   (displacement_18)
+    .data_in    (displacement_stored_8),
+    .data_out   (displacement_stored_18)
   );
 
   // Units
