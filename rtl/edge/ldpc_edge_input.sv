// Soft metric input and staging writes
module ldpc_edge_input
  import ldpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Soft metric port
  input  logic                       sm_valid,
  input  logic                       sm_first,
  input  logic [METRIC_BUS_BITS-1:0] sm_data,
  output logic                       sm_ready,

  // Configuration
  input  logic [2:0]                 cfg_shift,

  // Staging slots
  input  logic                       slot_freed,
  output logic                       position_staged,
  output logic                       framing_error,
  output logic [1:0]                 slot_stream_start,

  // Staging memory write port
  output logic                       stage_write_enable,
  output logic [6:0]                 stage_write_address,
  output logic [LOAD_BITS-1:0]       stage_write_data
);

  localparam int SLOTS = 2;

  logic                       beat_valid;
  logic                       beat_first;
  logic [METRIC_BUS_BITS-1:0] beat_data;
  logic [2:0]                 beat_setting;
  logic [2:0]                 position_shift;
  logic [2:0]                 beat_shift;
  logic                       at_boundary;
  logic                       ready_inverted;
  logic [COLUMN_BITS-1:0]     column;
  logic                       write_slot;
  logic [1:0]                 filled_slots;
  logic [1:0]                 filled_slots_next;
  logic                       taken;
  logic                       start;
  logic                       extend;
  logic [LOAD_BITS-1:0]       llrs;

  // Input register
  // The register doubles as the skid entry. sm_ready is low exactly while both
  // slots are full, and a beat that arrived in the cycle in which they filled
  // waits here until a slot is freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (sm_ready) begin
      beat_valid <= sm_valid;
    end
  end

  // Take the shift with each beat, as it stands when the beat is accepted
  // The beat's fields are clocked only when a beat is accepted, since nothing reads them
  // without beat_valid.
  logic beat_clk;

  ldpc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (sm_ready & sm_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= sm_first;
    beat_data <= sm_data;
    beat_setting <= cfg_shift;
  end

  // Framing
  // After a reset no position is open and beats are dropped until one carries
  // sm_first. From then on every beat belongs to a position: a beat at a
  // boundary opens one, and sm_first inside one restarts it. Both slots are
  // full only at a boundary, so a waiting beat always opens a position.
  assign taken = beat_valid && sm_ready;
  assign start = taken && (beat_first || at_boundary);
  assign extend = taken && !beat_first && (column != '0);
  assign framing_error = taken && beat_first && (column != '0);
  assign position_staged = extend && (column == COLUMN_BITS'(COLUMNS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_boundary <= 1'b0;
      column <= '0;
      write_slot <= 1'b0;
    end else if (start) begin
      at_boundary <= 1'b0;
      column <= COLUMN_BITS'(1);
    end else if (position_staged) begin
      at_boundary <= 1'b1;
      column <= '0;
      write_slot <= !write_slot;
    end else if (extend) begin
      column <= column + 1'b1;
    end
  end

  // Mark each slot's position that starts a stream
  // A position starts a stream unless it opens at the boundary after a complete one, so the
  // first position after a reset and the one restarted by a framing error are marked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_stream_start <= '0;
    end else if (start) begin
      slot_stream_start[write_slot] <= !at_boundary;
    end
  end

  // Slot occupancy and ready
  assign filled_slots_next = filled_slots + 2'(position_staged) - 2'(slot_freed);

  // The ready register is held inverted, so its flop drives the port directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_slots <= '0;
      ready_inverted <= 1'b1;
    end else begin
      filled_slots <= filled_slots_next;
      ready_inverted <= (filled_slots_next == 2'(SLOTS));
    end
  end

  assign sm_ready = !ready_inverted;

  // Shift of the current position, taken from its first beat
  assign beat_shift = (beat_first || at_boundary) ? beat_setting : position_shift;

  always_ff @(posedge clk) begin
    if (start) begin
      position_shift <= beat_setting;
    end
  end

  ldpc_edge_quantizer u_quantizer (
    .metrics (beat_data),
    .shift   (beat_shift),
    .llrs    (llrs)
  );

  // Staging write register
  logic stage_write_next;

  assign stage_write_next = start || extend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_enable <= 1'b0;
    end else begin
      stage_write_enable <= stage_write_next;
    end
  end

  // Clock the write address and data only for a write
  logic stage_clk;

  ldpc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_write_next),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_write_address <= {write_slot, start ? COLUMN_BITS'(0) : column};
    stage_write_data <= llrs;
  end

endmodule
