--- a/rtl/top/ldpc_top_registers.sv
+++ b/rtl/top/ldpc_top_registers.sv
@@ -33,6 +33,14 @@
   localparam logic [7:0] ADDRESS_SNAP_UNCORRECTED = 8'h14;
   localparam logic [7:0] ADDRESS_SNAP_POSITIONS = 8'h15;
   localparam logic [7:0] ADDRESS_SNAP_FRAMING_ERRORS = 8'h16;
+  localparam logic [7:0] ADDRESS_HOLD_INTERVAL = 8'h20;
+  localparam logic [7:0] ADDRESS_HOLD_ZERO_TO_ONE = 8'h21;
+  localparam logic [7:0] ADDRESS_HOLD_ONE_TO_ZERO = 8'h22;
+  localparam logic [7:0] ADDRESS_HOLD_ADJACENT_PAIRS = 8'h23;
+  localparam logic [7:0] ADDRESS_HOLD_UNCORRECTED = 8'h24;
+  localparam logic [7:0] ADDRESS_HOLD_POSITIONS = 8'h25;
+  localparam logic [7:0] ADDRESS_HOLD_FRAMING_ERRORS = 8'h26;
+  localparam logic [7:0] ADDRESS_HOLD_CHECK = 8'h27;
 
   // Identifier and reset values
   localparam logic [31:0] IDENTIFIER = 32'h4C44_5043;
@@ -44,6 +52,14 @@
   logic        access;
   logic        retired;
   logic [31:0] read_value;
+  logic        hold_take;
+  logic [15:0] hold_interval;
+  logic [26:0] hold_zero_to_one;
+  logic [26:0] hold_one_to_zero;
+  logic [26:0] hold_adjacent_pairs;
+  logic [16:0] hold_uncorrected;
+  logic [16:0] hold_positions;
+  logic [31:0] hold_framing_errors;
 
   // Request crossing
   ldpc_sync u_request_sync (
@@ -92,6 +108,32 @@
     end
   end
 
+  // Read copy of the snapshot
+  // A read of HOLD_INTERVAL copies the whole snapshot in the cycle of the access. The bit
+  // and position counters never reach their upper bits, so the copy keeps only the bits
+  // that can be set. A register-port reset alone keeps the copy.
+  assign hold_take = access & !request_write & (request_address == ADDRESS_HOLD_INTERVAL);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_interval <= '0;
+      hold_zero_to_one <= '0;
+      hold_one_to_zero <= '0;
+      hold_adjacent_pairs <= '0;
+      hold_uncorrected <= '0;
+      hold_positions <= '0;
+      hold_framing_errors <= '0;
+    end else if (hold_take) begin
+      hold_interval <= stat_interval;
+      hold_zero_to_one <= stat_zero_to_one[26:0];
+      hold_one_to_zero <= stat_one_to_zero[26:0];
+      hold_adjacent_pairs <= stat_adjacent_pairs[26:0];
+      hold_uncorrected <= stat_uncorrected[16:0];
+      hold_positions <= stat_positions[16:0];
+      hold_framing_errors <= stat_framing_errors;
+    end
+  end
+
   // Read multiplexer
   always_comb begin
     case (request_address)
@@ -106,6 +148,14 @@
       ADDRESS_SNAP_UNCORRECTED:    read_value = stat_uncorrected;
       ADDRESS_SNAP_POSITIONS:      read_value = stat_positions;
       ADDRESS_SNAP_FRAMING_ERRORS: read_value = stat_framing_errors;
+      ADDRESS_HOLD_INTERVAL:       read_value = {16'd0, stat_interval};
+      ADDRESS_HOLD_ZERO_TO_ONE:    read_value = {5'd0, hold_zero_to_one};
+      ADDRESS_HOLD_ONE_TO_ZERO:    read_value = {5'd0, hold_one_to_zero};
+      ADDRESS_HOLD_ADJACENT_PAIRS: read_value = {5'd0, hold_adjacent_pairs};
+      ADDRESS_HOLD_UNCORRECTED:    read_value = {15'd0, hold_uncorrected};
+      ADDRESS_HOLD_POSITIONS:      read_value = {15'd0, hold_positions};
+      ADDRESS_HOLD_FRAMING_ERRORS: read_value = hold_framing_errors;
+      ADDRESS_HOLD_CHECK:          read_value = {16'd0, hold_interval};
       default:                     read_value = '0;
     endcase
   end
