diff --git a/rtl/pqd.sv b/rtl/pqd.sv
index 14483b4..56a4dd7 100644
--- a/rtl/pqd.sv
+++ b/rtl/pqd.sv
@@ -80,6 +80,7 @@ module pqd #(
   logic        st_dict_valid;
   logic [9:0]  st_dict_size;
   logic        st_page_in_flight;
+  logic        st_header_waiting;
   logic        lanes_page_done;
 
   // events
@@ -206,6 +207,7 @@ module pqd #(
     .st_dict_valid          (st_dict_valid),
     .st_dict_size           (st_dict_size),
     .st_page_in_flight      (st_page_in_flight),
+    .st_header_waiting      (st_header_waiting),
     .lanes_page_done        (lanes_page_done),
     .dict_wr_valid          (dict_wr_valid),
     .dict_wr_addr           (dict_wr_addr),
@@ -578,6 +580,7 @@ module pqd #(
     .st_dict_valid(st_dict_valid),
     .st_dict_size(st_dict_size),
     .st_page_in_flight(st_page_in_flight),
+    .st_header_waiting(st_header_waiting),
     .bm_wr_valid(bm_wr_valid),
     .bm_wr_word(bm_wr_word),
     .bm_wr_data(bm_wr_data),
diff --git a/rtl/pqd_core_regs.sv b/rtl/pqd_core_regs.sv
index c90df55..f2f3a91 100644
--- a/rtl/pqd_core_regs.sv
+++ b/rtl/pqd_core_regs.sv
@@ -26,6 +26,7 @@ module pqd_core_regs #(
   input  logic             st_dict_valid,
   input  logic [9:0]       st_dict_size,
   input  logic             st_page_in_flight,
+  input  logic             st_header_waiting,
 
   // bitmap loads to the broadcast
   output logic             bm_wr_valid,
@@ -47,7 +48,7 @@ module pqd_core_regs #(
   input  logic [LANES-1:0] values_filtered_lanes
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5051_4402;
+  localparam logic [31:0] IDENTITY = 32'h5051_4403;
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CTRL = 10'h001;
@@ -270,7 +271,7 @@ module pqd_core_regs #(
     case (address)
       ADDRESS_ID: read_data = IDENTITY;
       ADDRESS_CTRL: read_data = {29'd0, cfg_bitmap_ready, st_resync_pending, cfg_enable};
-      ADDRESS_STATUS: read_data = {6'd0, st_dict_size, 14'd0, st_page_in_flight, st_dict_valid};
+      ADDRESS_STATUS: read_data = {6'd0, st_dict_size, 13'd0, st_header_waiting, st_page_in_flight, st_dict_valid};
       ADDRESS_EVENTS: read_data = {21'd0, events};
       ADDRESS_IRQ_ENABLE: read_data = {21'd0, irq_enable};
       ADDRESS_PAGES_DONE: read_data = pages_done;
diff --git a/rtl/pqd_in_stream.sv b/rtl/pqd_in_stream.sv
index d818161..f31f07d 100644
--- a/rtl/pqd_in_stream.sv
+++ b/rtl/pqd_in_stream.sv
@@ -19,6 +19,7 @@ module pqd_in_stream (
   output logic        st_dict_valid,
   output logic [9:0]  st_dict_size,
   output logic        st_page_in_flight,
+  output logic        st_header_waiting,
   input  logic        lanes_page_done,
 
   output logic        dict_wr_valid,
@@ -173,6 +174,9 @@ module pqd_in_stream (
   assign st_dict_valid = dict_valid;
   assign st_dict_size = dict_size;
 
+  // the head's kind field is not reset, so the bit needs the head's valid bit
+  assign st_header_waiting = head_valid && held_back && head.user == USER_HEADER;
+
   // header check at acceptance
 
   logic        header_accept;
