--- a/tb/ldpc_tb.sv
+++ b/tb/ldpc_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
   localparam logic [7:0] ADDRESS_INTERVAL = 8'h02;
   localparam logic [7:0] ADDRESS_STATUS = 8'h03;
+  localparam logic [7:0] ADDRESS_MASK_REVISION = 8'h04;
   localparam logic [7:0] ADDRESS_SNAP_INTERVAL = 8'h10;
   localparam logic [7:0] ADDRESS_SNAP_UNCORRECTED = 8'h14;
   localparam logic [7:0] ADDRESS_SNAP_POSITIONS = 8'h15;
@@ -32,6 +33,13 @@
   localparam logic [31:0] INTERVAL_RESET = 32'h0000_0400;
   localparam logic [31:0] INTERVAL_MASK = 32'h0000_FFFF;
 
+  // Base-layer revision 2 and metal revision 1, with bit 8 set on the reduced outline
+`ifdef LDPC_OUTLINE_REDUCED
+  localparam logic [31:0] MASK_REVISION_VALUE = 32'h0000_0121;
+`else
+  localparam logic [31:0] MASK_REVISION_VALUE = 32'h0000_0021;
+`endif
+
   // Bench timing
   localparam int CORE_RESET_CYCLES = 20;
   localparam int CORE_RESET_LATENCY = 4;
@@ -873,11 +881,22 @@
     register_expect(ADDRESS_CONTROL, CONTROL_RESET, "control after the core reset");
     register_expect(ADDRESS_SNAP_INTERVAL, 32'h0, "snapshot interval after the core reset");
     register_expect(ADDRESS_STATUS, 32'h0, "status after the core reset");
+    register_expect(ADDRESS_MASK_REVISION, MASK_REVISION_VALUE, "mask revision after the core reset");
 
     // Configure again before the next position
     configure();
     run_input_to(input_total);
     finish_traffic(SET_AFTER_RESET);
+
+    // Read the mask revision in the first access after a minimal core reset
+    core_reset_assert();
+    wait_cycles(CORE_RESET_LATENCY);
+    core_reset_release();
+    register_read(ADDRESS_MASK_REVISION, result);
+    check(result === MASK_REVISION_VALUE,
+          $sformatf("mask revision reads %h in the first access after the core reset, expected %h", result,
+                    MASK_REVISION_VALUE));
+    note($sformatf("mask revision %h read after both core resets", result));
   endtask
 
   // Register domain reset in mid-traffic
@@ -896,6 +915,14 @@
     check(result === control_value, $sformatf("control reads %h in the first access after the register reset", result));
     register_expect(ADDRESS_INTERVAL, interval_value, "interval after the register reset");
 
+    // Read the mask revision first after another reset
+    note("register reset with the port idle, mask revision read first");
+    register_reset_pulse(1'b0);
+    register_read(ADDRESS_MASK_REVISION, result);
+    check(result === MASK_REVISION_VALUE,
+          $sformatf("mask revision reads %h in the first access after the register reset, expected %h", result,
+                    MASK_REVISION_VALUE));
+
     // A read pending, kept through the reset and served again
     run_input_to(input_total / 2);
     note("register reset with a read pending, reg_req held");
@@ -1056,15 +1083,17 @@
 
   // Register map
   task automatic run_register_map();
-    logic [7:0] unmapped [0:19];
-    unmapped = '{8'h04, 8'h05, 8'h08, 8'h0F, 8'h17, 8'h18, 8'h1F, 8'h20, 8'h21, 8'h30,
-                 8'h40, 8'h41, 8'h7F, 8'h80, 8'h81, 8'h82, 8'h90, 8'hC1, 8'hF0, 8'hFF};
+    logic [7:0] unmapped [0:22];
+    unmapped = '{8'h05, 8'h06, 8'h08, 8'h0C, 8'h0F, 8'h17, 8'h18, 8'h1F, 8'h20, 8'h21,
+                 8'h30, 8'h40, 8'h41, 8'h44, 8'h7F, 8'h80, 8'h81, 8'h82, 8'h84, 8'h90,
+                 8'hC1, 8'hF0, 8'hFF};
 
     // Reset values
     register_expect(ADDRESS_ID, ID_VALUE, "ID");
     register_expect(ADDRESS_CONTROL, CONTROL_RESET, "control reset value");
     register_expect(ADDRESS_INTERVAL, INTERVAL_RESET, "interval reset value");
     register_expect(ADDRESS_STATUS, 32'h0, "status reset value");
+    register_expect(ADDRESS_MASK_REVISION, MASK_REVISION_VALUE, "mask revision");
     for (int index = 0; index <= SNAP_COUNTERS; index++) begin
       register_expect(ADDRESS_SNAP_INTERVAL + 8'(index), 32'h0, "snapshot reset value");
     end
@@ -1090,6 +1119,8 @@
     register_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
     register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
     register_expect(ADDRESS_STATUS, 32'h0, "status after a write");
+    register_write(ADDRESS_MASK_REVISION, ~MASK_REVISION_VALUE);
+    register_expect(ADDRESS_MASK_REVISION, MASK_REVISION_VALUE, "mask revision after a write");
     for (int index = 0; index <= SNAP_COUNTERS; index++) begin
       register_write(ADDRESS_SNAP_INTERVAL + 8'(index), 32'hFFFF_FFFF);
       register_expect(ADDRESS_SNAP_INTERVAL + 8'(index), 32'h0, "snapshot after a write");
