// Interval counters and snapshot
module ldpc_edge_counters
  import ldpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Configuration
  input  logic [15:0]      cfg_interval,

  // Received column
  input  logic             beat_valid,
  input  logic [LANES-1:0] beat_decisions,
  input  logic [LANES-1:0] beat_signs,

  // Events
  input  logic             position_checked,
  input  logic             position_decided,
  input  logic             decided_uncorrected,
  input  logic             framing_error,

  // Snapshot
  output logic [15:0]      stat_interval,
  output logic [31:0]      stat_zero_to_one,
  output logic [31:0]      stat_one_to_zero,
  output logic [31:0]      stat_adjacent_pairs,
  output logic [31:0]      stat_uncorrected,
  output logic [31:0]      stat_positions,
  output logic [31:0]      stat_framing_errors
);

  // An interval ends after at most 65,536 positions of 1,152 bits, so the
  // bit counters stay below 2^27 and the position counters below 2^17.
  // Only the framing error counter can reach its limit and saturate.
  localparam int BIT_COUNT_BITS = 27;
  localparam int POSITION_COUNT_BITS = 17;
  localparam int RETIRED_COUNT_BITS = $clog2(COLUMNS * LANES + 1);
  localparam int BIT_COUNT_PAD = 32 - BIT_COUNT_BITS;
  localparam int POSITION_COUNT_PAD = 32 - POSITION_COUNT_BITS;
  localparam int INCREMENT_BITS = $clog2(LANES + 1);
  localparam int FRAMING_BYTES = 4;

  logic                           clear;
  logic [15:0]                    interval_setting;
  logic [15:0]                    interval_last;
  logic [LANES-1:0]               rising;
  logic [LANES-1:0]               falling;
  logic [LANES-1:0]               corrected;
  logic                           corrected_before;
  logic [LANES-1:0]               adjacent;
  logic [INCREMENT_BITS-1:0]      zero_to_one_increment;
  logic [INCREMENT_BITS-1:0]      one_to_zero_increment;
  logic [INCREMENT_BITS-1:0]      adjacent_increment;
  logic [RETIRED_COUNT_BITS-1:0]  retired_zero_to_one;
  logic [RETIRED_COUNT_BITS-1:0]  retired_one_to_zero;
  logic [RETIRED_COUNT_BITS-1:0]  retired_adjacent_pairs;
  logic                           position_done;
  logic                           decided_done;
  logic                           interval_end;
  logic [BIT_COUNT_BITS-1:0]      zero_to_one;
  logic [BIT_COUNT_BITS-1:0]      one_to_zero;
  logic [BIT_COUNT_BITS-1:0]      adjacent_pairs;
  logic [POSITION_COUNT_BITS-1:0] uncorrected;
  logic [POSITION_COUNT_BITS-1:0] positions;
  logic [31:0]                    framing_errors;
  logic [POSITION_COUNT_BITS-1:0] uncorrected_total;
  logic [POSITION_COUNT_BITS-1:0] positions_total;
  logic                           interval_closing;
  logic                           framing_counted;
  logic                           framing_full;
  logic [FRAMING_BYTES-1:0]       framing_byte_full;
  logic [31:0]                    framing_incremented;
  logic [15:0]                    interval_inverted;
  logic [BIT_COUNT_BITS-1:0]      zero_to_one_inverted;
  logic [BIT_COUNT_BITS-1:0]      one_to_zero_inverted;
  logic [BIT_COUNT_BITS-1:0]      adjacent_pairs_inverted;
  logic [POSITION_COUNT_BITS-1:0] uncorrected_inverted;
  logic [POSITION_COUNT_BITS-1:0] positions_inverted;
  logic [31:0]                    framing_errors_inverted;

  // Register the reset for the counters and the snapshot
  // The reset port arrives late in the cycle and these clears reach some 340
  // flops, so they start from a flop of their own. They act and end one cycle
  // late, when no count can arrive yet.
  always_ff @(posedge clk) begin
    clear <= !rst_n;
  end

  // Configuration input register
  always_ff @(posedge clk) begin
    interval_setting <= cfg_interval;
  end

  // Classify the bits of a column
  // A cycle without a column counts nothing, so the counters add in every
  // cycle. Corrected bits form one chain in channel order, across columns and
  // positions, so the last lane of each column is kept for the next.
  assign rising = beat_valid ? beat_decisions & ~beat_signs : '0;
  assign falling = beat_valid ? ~beat_decisions & beat_signs : '0;
  assign corrected = beat_decisions ^ beat_signs;
  assign adjacent = beat_valid ? corrected & {corrected[LANES-2:0], corrected_before} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_before <= 1'b0;
    end else if (beat_valid) begin
      corrected_before <= corrected[LANES-1];
    end
  end

  ldpc_edge_popcount #(
    .WIDTH (LANES)
  ) u_zero_to_one_count (
    .clk   (clk),
    .bits  (rising),
    .count (zero_to_one_increment)
  );

  ldpc_edge_popcount #(
    .WIDTH (LANES)
  ) u_one_to_zero_count (
    .clk   (clk),
    .bits  (falling),
    .count (one_to_zero_increment)
  );

  ldpc_edge_popcount #(
    .WIDTH (LANES)
  ) u_adjacent_count (
    .clk   (clk),
    .bits  (adjacent),
    .count (adjacent_increment)
  );

  // Align the position results with the last column's counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_done <= 1'b0;
      decided_done <= 1'b0;
    end else begin
      position_done <= position_checked;
      decided_done <= position_decided;
    end
  end

  // Count the bits of the position being retired
  // A cycle without a column adds nothing, so these add in every cycle.
  always_ff @(posedge clk) begin
    if (clear || position_done) begin
      retired_zero_to_one <= RETIRED_COUNT_BITS'(zero_to_one_increment);
      retired_one_to_zero <= RETIRED_COUNT_BITS'(one_to_zero_increment);
      retired_adjacent_pairs <= RETIRED_COUNT_BITS'(adjacent_increment);
    end else begin
      retired_zero_to_one <= retired_zero_to_one + RETIRED_COUNT_BITS'(zero_to_one_increment);
      retired_one_to_zero <= retired_one_to_zero + RETIRED_COUNT_BITS'(one_to_zero_increment);
      retired_adjacent_pairs <= retired_adjacent_pairs + RETIRED_COUNT_BITS'(adjacent_increment);
    end
  end

  // Decide ahead whether the next decided position closes the interval
  // The comparison is registered off the counter paths. Positions are decided
  // many cycles apart, so the decision is current whenever one is. A setting
  // of 0 wraps to a last position of 65,535, as 65,536 positions need.
  assign uncorrected_total = uncorrected + POSITION_COUNT_BITS'(decided_uncorrected);
  assign positions_total = positions + 1'b1;

  always_ff @(posedge clk) begin
    interval_last <= interval_setting - 1'b1;
    interval_closing <= (positions >= POSITION_COUNT_BITS'(interval_last));
  end

  assign interval_end = decided_done && interval_closing;

  // Running counters
  // A position's bits are added when it is checked, one position ahead of its
  // flag. A snapshot taken at a decision therefore holds the bits up to the
  // decided position, and those of the position that decided it, added in the
  // same cycle, start the new interval.
  always_ff @(posedge clk) begin
    if (clear) begin
      zero_to_one <= '0;
      one_to_zero <= '0;
      adjacent_pairs <= '0;
    end else if (interval_end) begin
      zero_to_one <= BIT_COUNT_BITS'(retired_zero_to_one);
      one_to_zero <= BIT_COUNT_BITS'(retired_one_to_zero);
      adjacent_pairs <= BIT_COUNT_BITS'(retired_adjacent_pairs);
    end else if (position_done) begin
      zero_to_one <= zero_to_one + BIT_COUNT_BITS'(retired_zero_to_one);
      one_to_zero <= one_to_zero + BIT_COUNT_BITS'(retired_one_to_zero);
      adjacent_pairs <= adjacent_pairs + BIT_COUNT_BITS'(retired_adjacent_pairs);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      uncorrected <= '0;
      positions <= '0;
    end else if (interval_end) begin
      uncorrected <= '0;
      positions <= '0;
    end else if (decided_done) begin
      uncorrected <= uncorrected_total;
      positions <= positions_total;
    end
  end

  // Saturate the framing error counter
  // The error is registered first, so only the counter's own increment and
  // its limit lie on the path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_counted <= 1'b0;
    end else begin
      framing_counted <= framing_error;
    end
  end

  // Increment byte by byte, each byte's carry taken from the bytes below it
  // being all ones, which keeps the 32-bit carry off a single chain.
  for (genvar part = 0; part < FRAMING_BYTES; part++) begin : g_framing_byte
    logic [7:0] count_byte;

    assign count_byte = framing_errors[8*part +: 8];
    assign framing_byte_full[part] = (count_byte == 8'hff);
    if (part == 0) begin : g_first
      assign framing_incremented[7:0] = count_byte + 1'b1;
    end else begin : g_next
      assign framing_incremented[8*part +: 8] = count_byte + 8'(framing_byte_full[part-1:0] == '1);
    end
  end

  assign framing_full = (framing_byte_full == '1);

  always_ff @(posedge clk) begin
    if (clear) begin
      framing_errors <= '0;
    end else if (interval_end) begin
      framing_errors <= 32'(framing_counted);
    end else if (framing_counted && !framing_full) begin
      framing_errors <= framing_incremented;
    end
  end

  // Snapshot at the end of each interval
  // The snapshot registers are held inverted, so each flop drives its port.
  always_ff @(posedge clk) begin
    if (clear) begin
      interval_inverted <= '1;
      zero_to_one_inverted <= '1;
      one_to_zero_inverted <= '1;
      adjacent_pairs_inverted <= '1;
      uncorrected_inverted <= '1;
      positions_inverted <= '1;
      framing_errors_inverted <= '1;
    end else if (interval_end) begin
      interval_inverted <= ~(stat_interval + 1'b1);
      zero_to_one_inverted <= ~zero_to_one;
      one_to_zero_inverted <= ~one_to_zero;
      adjacent_pairs_inverted <= ~adjacent_pairs;
      uncorrected_inverted <= ~uncorrected_total;
      positions_inverted <= ~positions_total;
      framing_errors_inverted <= ~framing_errors;
    end
  end

  assign stat_interval = ~interval_inverted;
  assign stat_zero_to_one = {{BIT_COUNT_PAD{1'b0}}, ~zero_to_one_inverted};
  assign stat_one_to_zero = {{BIT_COUNT_PAD{1'b0}}, ~one_to_zero_inverted};
  assign stat_adjacent_pairs = {{BIT_COUNT_PAD{1'b0}}, ~adjacent_pairs_inverted};
  assign stat_uncorrected = {{POSITION_COUNT_PAD{1'b0}}, ~uncorrected_inverted};
  assign stat_positions = {{POSITION_COUNT_PAD{1'b0}}, ~positions_inverted};
  assign stat_framing_errors = ~framing_errors_inverted;

endmodule
