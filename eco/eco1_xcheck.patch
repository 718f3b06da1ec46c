diff -ruN a/tests/xcheck/fpe_xcheck_tb.sv b/tests/xcheck/fpe_xcheck_tb.sv
--- a/tests/xcheck/fpe_xcheck_tb.sv
+++ b/tests/xcheck/fpe_xcheck_tb.sv
@@ -244,6 +244,9 @@
         return;
       end
     end while (status[6] !== 1'b0 || status[0] !== 1'b0);
+    // release 1.2: INTERACTIONS after the engine starts, unknown bits failing
+    // as in any read data phase
+    ahb_read(5'h14, status);
   endtask
 
   // Node stream: node_last is unknown on beats 0 to 2, data between beats
@@ -322,6 +325,13 @@
     end else begin
       $display("XCHECK %s: %0d result beats", name, RESULT_BEATS);
     end
+    // release 1.2: INTERACTIONS after the pass
+    repeat (16) @(posedge ck_fab);
+    begin
+      logic [31:0] count;
+      ahb_read(5'h14, count);
+      $display("XCHECK %s: INTERACTIONS %h", name, count);
+    end
   endtask
 
   // Sources stopped by a reset in mid-list
