--- a/rtl/top/ldpc_top_registers.sv
+++ b/rtl/top/ldpc_top_registers.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
   localparam logic [7:0] ADDRESS_INTERVAL = 8'h02;
   localparam logic [7:0] ADDRESS_STATUS = 8'h03;
+  localparam logic [7:0] ADDRESS_MASK_REVISION = 8'h04;
   localparam logic [7:0] ADDRESS_SNAP_INTERVAL = 8'h10;
   localparam logic [7:0] ADDRESS_SNAP_ZERO_TO_ONE = 8'h11;
   localparam logic [7:0] ADDRESS_SNAP_ONE_TO_ZERO = 8'h12;
@@ -48,6 +49,19 @@
   localparam logic [2:0] SHIFT_RESET = 3'd3;
   localparam logic [15:0] INTERVAL_RESET = 16'h0400;
 
+  // Mask revision
+  // [3:0] counts the changes made in metal alone on the base layers that [7:4] names, and
+  // [8] tells the outline. The value is a constant of the mask set, so no reset changes it.
+  // LDPC_OUTLINE_REDUCED is defined for the reduced outline's layout.
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [3:0] BASE_REVISION = 4'd2;
+`ifdef LDPC_OUTLINE_REDUCED
+  localparam logic OUTLINE = 1'b1;
+`else
+  localparam logic OUTLINE = 1'b0;
+`endif
+  localparam logic [31:0] MASK_REVISION = {23'd0, OUTLINE, BASE_REVISION, METAL_REVISION};
+
   logic        request_sync;
   logic        access;
   logic        retired;
@@ -141,6 +155,7 @@
       ADDRESS_CONTROL:             read_value = {25'd0, cfg_shift, 2'd0, cfg_offset};
       ADDRESS_INTERVAL:            read_value = {16'd0, cfg_interval};
       ADDRESS_STATUS:              read_value = {31'd0, retired};
+      ADDRESS_MASK_REVISION:       read_value = MASK_REVISION;
       ADDRESS_SNAP_INTERVAL:       read_value = {16'd0, stat_interval};
       ADDRESS_SNAP_ZERO_TO_ONE:    read_value = stat_zero_to_one;
       ADDRESS_SNAP_ONE_TO_ZERO:    read_value = stat_one_to_zero;
