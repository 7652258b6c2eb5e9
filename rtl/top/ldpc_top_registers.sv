// Register block on the core clock
module ldpc_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        retire_valid,
  input  logic [15:0] stat_interval,
  input  logic [31:0] stat_zero_to_one,
  input  logic [31:0] stat_one_to_zero,
  input  logic [31:0] stat_adjacent_pairs,
  input  logic [31:0] stat_uncorrected,
  input  logic [31:0] stat_positions,
  input  logic [31:0] stat_framing_errors,
  output logic [1:0]  cfg_offset,
  output logic [2:0]  cfg_shift,
  output logic [15:0] cfg_interval
);

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_INTERVAL = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_MASK_REVISION = 8'h04;
  localparam logic [7:0] ADDRESS_SNAP_INTERVAL = 8'h10;
  localparam logic [7:0] ADDRESS_SNAP_ZERO_TO_ONE = 8'h11;
  localparam logic [7:0] ADDRESS_SNAP_ONE_TO_ZERO = 8'h12;
  localparam logic [7:0] ADDRESS_SNAP_ADJACENT_PAIRS = 8'h13;
  localparam logic [7:0] ADDRESS_SNAP_UNCORRECTED = 8'h14;
  localparam logic [7:0] ADDRESS_SNAP_POSITIONS = 8'h15;
  localparam logic [7:0] ADDRESS_SNAP_FRAMING_ERRORS = 8'h16;
  localparam logic [7:0] ADDRESS_HOLD_INTERVAL = 8'h20;
  localparam logic [7:0] ADDRESS_HOLD_ZERO_TO_ONE = 8'h21;
  localparam logic [7:0] ADDRESS_HOLD_ONE_TO_ZERO = 8'h22;
  localparam logic [7:0] ADDRESS_HOLD_ADJACENT_PAIRS = 8'h23;
  localparam logic [7:0] ADDRESS_HOLD_UNCORRECTED = 8'h24;
  localparam logic [7:0] ADDRESS_HOLD_POSITIONS = 8'h25;
  localparam logic [7:0] ADDRESS_HOLD_FRAMING_ERRORS = 8'h26;
  localparam logic [7:0] ADDRESS_HOLD_CHECK = 8'h27;

  // Identifier and reset values
  localparam logic [31:0] IDENTIFIER = 32'h4C44_5043;
  localparam logic [1:0] OFFSET_RESET = 2'd1;
  localparam logic [2:0] SHIFT_RESET = 3'd3;
  localparam logic [15:0] INTERVAL_RESET = 16'h0400;

  // Mask revision
  // [3:0] counts the changes made in metal alone on the base layers that [7:4] names, and
  // [8] tells the outline. The value is a constant of the mask set, so no reset changes it.
  // LDPC_OUTLINE_REDUCED is defined for the reduced outline's layout.
  localparam logic [3:0] METAL_REVISION = 4'd0;
  localparam logic [3:0] BASE_REVISION = 4'd5;
`ifdef LDPC_OUTLINE_REDUCED
  localparam logic OUTLINE = 1'b1;
`else
  localparam logic OUTLINE = 1'b0;
`endif

  logic        request_sync;
  logic        access;
  logic        repeated;
  logic        perform;
  logic        performed;
  logic        retired;
  logic [31:0] read_value;
  logic        hold_take;
  logic [15:0] hold_interval;
  logic [26:0] hold_zero_to_one;
  logic [26:0] hold_one_to_zero;
  logic [26:0] hold_adjacent_pairs;
  logic [16:0] hold_uncorrected;
  logic [16:0] hold_positions;
  logic [31:0] hold_framing_errors;
  logic        revision_select;
  logic [3:0]  metal_revision;
  logic        outline;
  logic [3:0]  metal_revision_read;
  logic        outline_read;

  // Request crossing
  // The handshake is the register port's, so a core reset clears neither the request
  // synchronizer nor the acknowledge. An access performed before a core reset stays
  // acknowledged through it, so read_data never changes while the register clock side may
  // take it. The register-port reset lowers request, and both follow it within three clk
  // cycles.
  ldpc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // Serve a new request once, outside a core reset, then hold the acknowledge until the
  // request falls
  assign access = request_sync & !acknowledge & rst_n;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end
  end

  // Perform an acknowledged access once more after a core reset that met it
  // The reset undoes a write, so a request still held after the reset is performed again for
  // its effect. read_data keeps the value already acknowledged.
  assign repeated = request_sync & acknowledge & !performed & rst_n;
  assign perform = access | repeated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      performed <= 1'b0;
    end else if (perform) begin
      performed <= 1'b1;
    end else if (!request_sync) begin
      performed <= 1'b0;
    end
  end

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_offset <= OFFSET_RESET;
      cfg_shift <= SHIFT_RESET;
      cfg_interval <= INTERVAL_RESET;
    end else if (perform & request_write) begin
      if (request_address == ADDRESS_CONTROL) begin
        cfg_offset <= request_data[1:0];
        cfg_shift <= request_data[6:4];
      end
      if (request_address == ADDRESS_INTERVAL) begin
        cfg_interval <= request_data[15:0];
      end
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= 1'b0;
    end else if (retire_valid) begin
      retired <= 1'b1;
    end
  end

  // Read copy of the snapshot
  // A read of HOLD_INTERVAL copies the whole snapshot in the cycle of the access. The bit
  // and position counters never reach their upper bits, so the copy keeps only the bits
  // that can be set. A register-port reset alone keeps the copy.
  assign hold_take = perform & !request_write & (request_address == ADDRESS_HOLD_INTERVAL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_interval <= '0;
      hold_zero_to_one <= '0;
      hold_one_to_zero <= '0;
      hold_adjacent_pairs <= '0;
      hold_uncorrected <= '0;
      hold_positions <= '0;
      hold_framing_errors <= '0;
    end else if (hold_take) begin
      hold_interval <= stat_interval;
      hold_zero_to_one <= stat_zero_to_one[26:0];
      hold_one_to_zero <= stat_one_to_zero[26:0];
      hold_adjacent_pairs <= stat_adjacent_pairs[26:0];
      hold_uncorrected <= stat_uncorrected[16:0];
      hold_positions <= stat_positions[16:0];
      hold_framing_errors <= stat_framing_errors;
    end
  end

  // Revision cells
  // Each bit that a metal change may set has a tie pair of its own, so that the change only
  // moves the bit to the other output. The join gates are kept cells, since a join with a
  // constant would be folded away and its path from the address left untimed.
  ldpc_top_revision_cell #(.VALUE(METAL_REVISION[0])) u_revision_0 (.value(metal_revision[0]));
  ldpc_top_revision_cell #(.VALUE(METAL_REVISION[1])) u_revision_1 (.value(metal_revision[1]));
  ldpc_top_revision_cell #(.VALUE(METAL_REVISION[2])) u_revision_2 (.value(metal_revision[2]));
  ldpc_top_revision_cell #(.VALUE(METAL_REVISION[3])) u_revision_3 (.value(metal_revision[3]));
  ldpc_top_revision_cell #(.VALUE(OUTLINE)) u_revision_8 (.value(outline));

  // Join the revision bits to the address decode
  assign revision_select = request_address == ADDRESS_MASK_REVISION;

  ldpc_top_revision_join u_revision_join_0 (
    .select (revision_select),
    .value  (metal_revision[0]),
    .joined (metal_revision_read[0])
  );

  ldpc_top_revision_join u_revision_join_1 (
    .select (revision_select),
    .value  (metal_revision[1]),
    .joined (metal_revision_read[1])
  );

  ldpc_top_revision_join u_revision_join_2 (
    .select (revision_select),
    .value  (metal_revision[2]),
    .joined (metal_revision_read[2])
  );

  ldpc_top_revision_join u_revision_join_3 (
    .select (revision_select),
    .value  (metal_revision[3]),
    .joined (metal_revision_read[3])
  );

  ldpc_top_revision_join u_revision_join_8 (
    .select (revision_select),
    .value  (outline),
    .joined (outline_read)
  );

  // Read multiplexer
  always_comb begin
    case (request_address)
      ADDRESS_ID:                  read_value = IDENTIFIER;
      ADDRESS_CONTROL:             read_value = {25'd0, cfg_shift, 2'd0, cfg_offset};
      ADDRESS_INTERVAL:            read_value = {16'd0, cfg_interval};
      ADDRESS_STATUS:              read_value = {31'd0, retired};
      ADDRESS_MASK_REVISION:       read_value = {23'd0, outline_read, BASE_REVISION, metal_revision_read};
      ADDRESS_SNAP_INTERVAL:       read_value = {16'd0, stat_interval};
      ADDRESS_SNAP_ZERO_TO_ONE:    read_value = stat_zero_to_one;
      ADDRESS_SNAP_ONE_TO_ZERO:    read_value = stat_one_to_zero;
      ADDRESS_SNAP_ADJACENT_PAIRS: read_value = stat_adjacent_pairs;
      ADDRESS_SNAP_UNCORRECTED:    read_value = stat_uncorrected;
      ADDRESS_SNAP_POSITIONS:      read_value = stat_positions;
      ADDRESS_SNAP_FRAMING_ERRORS: read_value = stat_framing_errors;
      ADDRESS_HOLD_INTERVAL:       read_value = {16'd0, stat_interval};
      ADDRESS_HOLD_ZERO_TO_ONE:    read_value = {5'd0, hold_zero_to_one};
      ADDRESS_HOLD_ONE_TO_ZERO:    read_value = {5'd0, hold_one_to_zero};
      ADDRESS_HOLD_ADJACENT_PAIRS: read_value = {5'd0, hold_adjacent_pairs};
      ADDRESS_HOLD_UNCORRECTED:    read_value = {15'd0, hold_uncorrected};
      ADDRESS_HOLD_POSITIONS:      read_value = {15'd0, hold_positions};
      ADDRESS_HOLD_FRAMING_ERRORS: read_value = hold_framing_errors;
      ADDRESS_HOLD_CHECK:          read_value = {16'd0, hold_interval};
      default:                     read_value = '0;
    endcase
  end

  // Read data
  // The register is loaded only by an access, which needs a request raised after the
  // previous acknowledge fell, and it is kept through a core reset. It is therefore
  // stable from the access until the register clock side has taken it.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= request_write ? '0 : read_value;
    end
  end

endmodule
