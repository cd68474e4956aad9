--- a/rtl/pqd_in_stream.sv
+++ b/rtl/pqd_in_stream.sv
@@ -175,7 +175,7 @@
   assign st_dict_size = dict_size;
 
   // the head's kind field is not reset, so the bit needs the head's valid bit
-  assign st_header_waiting = head_valid && held_back && head.user == USER_HEADER;
+  assign st_header_waiting = held_back && head.user == USER_HEADER;
 
   // header check at acceptance
 
