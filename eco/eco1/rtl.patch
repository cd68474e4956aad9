diff --git a/rtl/pqd.sv b/rtl/pqd.sv
index 49455e0..3963842 100644
--- a/rtl/pqd.sv
+++ b/rtl/pqd.sv
@@ -455,6 +455,7 @@ module pqd #(
   logic [LANES*64-1:0] lane_value;
   logic [LANES*16-1:0] lane_offset;
   logic [LANES-1:0]    lane_index_range;
+  logic [LANES-1:0]    lane_filtered;
   logic [LANES-1:0]    lane_page_done;
 
   for (genvar n = 0; n < LANES; n++) begin : u_lane
@@ -481,6 +482,7 @@ module pqd #(
       .out_value(lane_value[n*64 +: 64]),
       .out_offset(lane_offset[n*16 +: 16]),
       .index_range(lane_index_range[n]),
+      .filtered(lane_filtered[n]),
       .page_done(lane_page_done[n])
     );
   end
@@ -585,7 +587,8 @@ module pqd #(
     .ev_dict_large(ev_dict_large),
     .ev_level_length(ev_level_length),
     .ev_malformed(ev_malformed),
-    .values_accepted(values_accepted)
+    .values_accepted(values_accepted),
+    .values_filtered_lanes(lane_filtered)
   );
 
   pqd_apb_slave u_apb (
diff --git a/rtl/pqd_core_regs.sv b/rtl/pqd_core_regs.sv
index 0dbffff..c90df55 100644
--- a/rtl/pqd_core_regs.sv
+++ b/rtl/pqd_core_regs.sv
@@ -43,10 +43,11 @@ module pqd_core_regs #(
   input  logic             ev_dict_large,
   input  logic             ev_level_length,
   input  logic             ev_malformed,
-  input  logic [2:0]       values_accepted
+  input  logic [2:0]       values_accepted,
+  input  logic [LANES-1:0] values_filtered_lanes
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5051_4401;
+  localparam logic [31:0] IDENTITY = 32'h5051_4402;
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CTRL = 10'h001;
@@ -56,6 +57,7 @@ module pqd_core_regs #(
   localparam logic [9:0] ADDRESS_PAGES_DONE = 10'h005;
   localparam logic [9:0] ADDRESS_PAGES_DROPPED = 10'h006;
   localparam logic [9:0] ADDRESS_VALUES_SENT = 10'h007;
+  localparam logic [9:0] ADDRESS_VALUES_FILTERED = 10'h008;
 
   // the notice stays high for 15 cycles after the reset, longer than an APB
   // cycle, so that even the shortest core reset is seen in the APB domain
@@ -246,6 +248,21 @@ module pqd_core_regs #(
     end
   end
 
+  // filtered values; the lane flags come from along the strip, so they are
+  // summed here a cycle before the count
+  logic [2:0]  filtered_sum;
+  logic [31:0] values_filtered;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      filtered_sum <= '0;
+      values_filtered <= '0;
+    end else begin
+      filtered_sum <= 3'($countones(values_filtered_lanes));
+      values_filtered <= values_filtered + 32'(filtered_sum);
+    end
+  end
+
   // read data
   logic [31:0] read_data;
 
@@ -259,6 +276,7 @@ module pqd_core_regs #(
       ADDRESS_PAGES_DONE: read_data = pages_done;
       ADDRESS_PAGES_DROPPED: read_data = pages_dropped;
       ADDRESS_VALUES_SENT: read_data = values_sent;
+      ADDRESS_VALUES_FILTERED: read_data = values_filtered;
       default: read_data = 32'd0;
     endcase
   end
diff --git a/rtl/pqd_gather_lane.sv b/rtl/pqd_gather_lane.sv
index aa87d86..73fd146 100644
--- a/rtl/pqd_gather_lane.sv
+++ b/rtl/pqd_gather_lane.sv
@@ -24,6 +24,7 @@ module pqd_gather_lane (
   output logic [63:0] out_value,
   output logic [15:0] out_offset,
   output logic        index_range,
+  output logic        filtered,
   output logic        page_done
 );
 
@@ -171,9 +172,11 @@ module pqd_gather_lane (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       index_range <= 1'b0;
+      filtered <= 1'b0;
       page_done <= 1'b0;
     end else begin
       index_range <= !stall && g1_lane_valid && g1_out_of_range;
+      filtered <= !stall && g1_lane_valid && !g1_out_of_range && !g1_keep;
       page_done <= !stall && out_valid && out_page_end;
     end
   end
