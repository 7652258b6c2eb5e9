// Edge unit
module ldpc_edge
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [EDGE_SCAN_CHAINS-1:0] scan_in,
  output logic [EDGE_SCAN_CHAINS-1:0] scan_out,

  // Soft metrics
  input  logic                       sm_valid,
  input  logic                       sm_first,
  input  logic [METRIC_BUS_BITS-1:0] sm_data,
  output logic                       sm_ready,

  // Decisions
  output logic                       dec_valid,
  output logic [DECISION_BITS-1:0]   dec_data,
  output logic                       dec_last,
  output logic                       dec_uncorrected,
  input  logic                       dec_ready,

  // Load stream to the oldest engine
  output logic                       load_valid,
  output logic [COLUMN_BITS-1:0]     load_column,
  output logic [LOAD_BITS-1:0]       load_data,

  // Retire stream from the engines
  input  logic                       retire_valid,
  input  logic [RETIRE_BITS-1:0]     retire_data,

  // Sequencer
  input  logic                       seq_step_start,
  input  logic                       seq_retire,
  output logic                       seq_step_ready,
  output logic                       seq_stream_start,

  // Configuration and counters
  input  logic [2:0]                 cfg_shift,
  input  logic [15:0]                cfg_interval,
  output logic [15:0]                stat_interval,
  output logic [31:0]                stat_zero_to_one,
  output logic [31:0]                stat_one_to_zero,
  output logic [31:0]                stat_adjacent_pairs,
  output logic [31:0]                stat_uncorrected,
  output logic [31:0]                stat_positions,
  output logic [31:0]                stat_framing_errors
);

  localparam int HALF = LOAD_BITS / 2;

  logic                     slot_freed;
  logic                     position_staged;
  logic                     framing_error;
  logic [1:0]               slot_stream_start;
  logic                     retire_claim;
  logic                     retire_stream_start;
  logic                     decision_slot_free;
  logic                     stage_write_enable;
  logic [6:0]               stage_write_address;
  logic [LOAD_BITS-1:0]     stage_write_data;
  logic                     stage_read_enable;
  logic [6:0]               stage_read_address;
  logic [LOAD_BITS-1:0]     stage_read_data;
  logic                     beat_valid;
  logic [COLUMN_BITS-1:0]   beat_column;
  logic [LANES-1:0]         beat_decisions;
  logic [LANES-1:0]         beat_signs;
  logic                     beat_last;
  logic                     decisions_write_enable;
  logic [5:0]               decisions_write_address;
  logic [DECISION_BITS-1:0] decisions_write_data;
  logic                     decisions_read_enable;
  logic [5:0]               decisions_read_address;
  logic [DECISION_BITS-1:0] decisions_read_data;
  logic [1:0]               freed_decision;
  logic                     position_checked;
  logic                     position_decided;
  logic                     decided_uncorrected;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Input, quantizer and staging writes
  ldpc_edge_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .sm_valid            (sm_valid),
    .sm_first            (sm_first),
    .sm_data             (sm_data),
    .sm_ready            (sm_ready),
    .cfg_shift           (cfg_shift),
    .slot_freed          (slot_freed),
    .position_staged     (position_staged),
    .framing_error       (framing_error),
    .slot_stream_start   (slot_stream_start),
    .stage_write_enable  (stage_write_enable),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data)
  );

  // Staging memories, lanes 0 to 15 and 16 to 31
  ldpc_ram_128x64 u_stage_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (stage_read_enable),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data[HALF-1:0]),
    .write_enable  (stage_write_enable),
    .write_address (stage_write_address),
    .write_data    (stage_write_data[HALF-1:0])
  );

  ldpc_ram_128x64 u_stage_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (stage_read_enable),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data[LOAD_BITS-1:HALF]),
    .write_enable  (stage_write_enable),
    .write_address (stage_write_address),
    .write_data    (stage_write_data[LOAD_BITS-1:HALF])
  );

  // Step control and load master
  ldpc_edge_load u_load (
    .clk                 (clk),
    .rst_n               (rst_n),
    .seq_step_start      (seq_step_start),
    .seq_retire          (seq_retire),
    .seq_step_ready      (seq_step_ready),
    .seq_stream_start    (seq_stream_start),
    .position_staged     (position_staged),
    .slot_stream_start   (slot_stream_start),
    .decision_slot_free  (decision_slot_free),
    .slot_freed          (slot_freed),
    .retire_claim        (retire_claim),
    .retire_stream_start (retire_stream_start),
    .stage_read_enable   (stage_read_enable),
    .stage_read_address  (stage_read_address),
    .stage_read_data     (stage_read_data),
    .load_valid          (load_valid),
    .load_column         (load_column),
    .load_data           (load_data)
  );

  // Retire receiver
  ldpc_edge_retire u_retire (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .retire_valid            (retire_valid),
    .retire_data             (retire_data),
    .beat_valid              (beat_valid),
    .beat_column             (beat_column),
    .beat_decisions          (beat_decisions),
    .beat_signs              (beat_signs),
    .beat_last               (beat_last),
    .decisions_write_enable  (decisions_write_enable),
    .decisions_write_address (decisions_write_address),
    .decisions_write_data    (decisions_write_data),
    .freed_decision          (freed_decision)
  );

  // Decision memory, two slots of 18 words
  ldpc_ram_64x64 u_decisions (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (decisions_read_enable),
    .read_address  (decisions_read_address),
    .read_data     (decisions_read_data),
    .write_enable  (decisions_write_enable),
    .write_address (decisions_write_address),
    .write_data    (decisions_write_data)
  );

  // Syndrome check
  ldpc_edge_syndrome u_syndrome (
    .clk                 (clk),
    .rst_n               (rst_n),
    .beat_valid          (beat_valid),
    .beat_column         (beat_column),
    .beat_decisions      (beat_decisions),
    .beat_last           (beat_last),
    .retire_stream_start (retire_stream_start),
    .position_checked    (position_checked),
    .position_decided    (position_decided),
    .decided_uncorrected (decided_uncorrected)
  );

  // Interval counters
  ldpc_edge_counters u_counters (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_interval         (cfg_interval),
    .beat_valid           (beat_valid),
    .beat_decisions       (beat_decisions),
    .beat_signs           (beat_signs),
    .position_checked     (position_checked),
    .position_decided     (position_decided),
    .decided_uncorrected  (decided_uncorrected),
    .framing_error        (framing_error),
    .stat_interval        (stat_interval),
    .stat_zero_to_one     (stat_zero_to_one),
    .stat_one_to_zero     (stat_one_to_zero),
    .stat_adjacent_pairs  (stat_adjacent_pairs),
    .stat_uncorrected     (stat_uncorrected),
    .stat_positions       (stat_positions),
    .stat_framing_errors  (stat_framing_errors)
  );

  // Decision output
  ldpc_edge_output u_output (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .dec_valid              (dec_valid),
    .dec_data               (dec_data),
    .dec_last               (dec_last),
    .dec_uncorrected        (dec_uncorrected),
    .dec_ready              (dec_ready),
    .retire_claim           (retire_claim),
    .position_checked       (position_checked),
    .decided_uncorrected    (decided_uncorrected),
    .freed_decision         (freed_decision),
    .decision_slot_free     (decision_slot_free),
    .decisions_read_enable  (decisions_read_enable),
    .decisions_read_address (decisions_read_address),
    .decisions_read_data    (decisions_read_data)
  );

endmodule
