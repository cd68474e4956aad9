diff --git a/tests/xprop/xprop_tb.sv b/tests/xprop/xprop_tb.sv
index 9378454..aa4b5f9 100644
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -206,6 +206,7 @@ module xprop_tb;
   endtask
 
   logic [31:0] identity;
+  logic [31:0] filtered;
 
   initial begin
     bit skip_apb_reset;
@@ -251,9 +252,15 @@ module xprop_tb;
     end
     repeat (50) @(posedge apb_clk);
 
+    // VALUES_FILTERED must be known once the page has left
+    apb_access(1'b0, 12'h020, 32'd0, filtered);
+    if ($isunknown(filtered)) begin
+      faults++;
+    end
+
     $display("XPROP samples=%0d unknown=%0d faults=%0d identity=%h pages=%0d values=%0d", samples, unknown, faults,
              identity, pages_out, values_out);
-    if (unknown == 0 && faults == 0 && identity === 32'h5051_4401 && pages_out == 1 && values_out == 8) begin
+    if (unknown == 0 && faults == 0 && identity === 32'h5051_4402 && pages_out == 1 && values_out == 8) begin
       $display("XPROP PASS");
     end else begin
       $display("XPROP FAIL");
