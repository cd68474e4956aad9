--- a/rtl/pqd_in_stream.sv
+++ b/rtl/pqd_in_stream.sv
@@ -175,7 +175,13 @@
   assign st_dict_size = dict_size;
 
   // the head's kind field is not reset, so the bit needs the head's valid bit
-  assign st_header_waiting = head_valid && held_back && head.user == USER_HEADER;
+  logic ready_late;
+
+  always_ff @(posedge clk) begin
+    ready_late <= cfg_bitmap_ready;
+  end
+
+  assign st_header_waiting = head_valid && !discarding && at_start && head.user == USER_HEADER && !ready_late;
 
   // header check at acceptance
 
