// Decoder top level
module ldpc_top
  import ldpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       sm_valid,
  output logic                       sm_ready,
  input  logic                       sm_first,
  input  logic [METRIC_BUS_BITS-1:0] sm_data,
  output logic                       dec_valid,
  input  logic                       dec_ready,
  output logic [DECISION_BITS-1:0]   dec_data,
  output logic                       dec_last,
  output logic                       dec_uncorrected,
  input  logic                       reg_req,
  output logic                       reg_ack,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int ENGINES = 4;
  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int DECISION_BEAT_BITS = DECISION_BITS + 2;

  // Resets
  logic core_rst_n;
  logic port_rst_n;

  // Soft metrics to the edge unit
  logic                       edge_sm_valid;
  logic                       edge_sm_first;
  logic [METRIC_BUS_BITS-1:0] edge_sm_data;
  logic                       edge_sm_ready;

  // Decisions from the edge unit
  logic                          edge_dec_valid;
  logic [DECISION_BITS-1:0]      edge_dec_data;
  logic                          edge_dec_last;
  logic                          edge_dec_uncorrected;
  logic                          edge_dec_ready;
  logic [DECISION_BEAT_BITS-1:0] pin_dec_beat;

  // Sequencer
  logic                  step_start;
  logic                  step_ready;
  logic                  step_stream_start;
  logic [ENGINES-1:0]    role_valid;
  logic [ENGINES-1:0]    role_first;
  logic [ENGINES-1:0]    role_oldest;
  logic [ENGINES-1:0]    role_erased;
  logic [ENGINES-1:0]    role_retire;
  logic [1:0]            step_offset;
  logic                  edge_retire;
  logic [ENGINES-1:0]    load_select;
  logic [SHIFT_BITS-1:0] return_shift;
  logic [SHIFT_BITS-1:0] forward_shift;

  // Ring
  logic [ENGINES-1:0][LINK_BITS-1:0] forward_out_data;
  logic [ENGINES-1:0]                forward_out_parity;
  logic [ENGINES-1:0][LINK_BITS-1:0] forward_in_data;
  logic [ENGINES-1:0]                forward_in_parity;
  logic [ENGINES-1:0][LINK_BITS-1:0] return_out_data;
  logic [ENGINES-1:0][LINK_BITS-1:0] return_in_data;

  // Load and retire
  logic                                edge_load_valid;
  logic [COLUMN_BITS-1:0]              edge_load_column;
  logic [LOAD_BITS-1:0]                edge_load_data;
  logic [ENGINES-1:0]                  engine_load_valid;
  logic [COLUMN_BITS-1:0]              engine_load_column;
  logic [LOAD_BITS-1:0]                engine_load_data;
  logic [ENGINES-1:0]                  engine_retire_valid;
  logic [ENGINES-1:0][RETIRE_BITS-1:0] engine_retire_data;
  logic                                edge_retire_valid;
  logic [RETIRE_BITS-1:0]              edge_retire_data;

  // Registers
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [1:0]  cfg_offset;
  logic [2:0]  cfg_shift;
  logic [15:0] cfg_interval;
  logic [15:0] stat_interval;
  logic [31:0] stat_zero_to_one;
  logic [31:0] stat_one_to_zero;
  logic [31:0] stat_adjacent_pairs;
  logic [31:0] stat_uncorrected;
  logic [31:0] stat_positions;
  logic [31:0] stat_framing_errors;

  // Scan
  logic [ENGINES-1:0][ENGINE_SCAN_CHAINS-1:0] engine_scan_in;
  logic [ENGINES-1:0][ENGINE_SCAN_CHAINS-1:0] engine_scan_out;
  logic [EDGE_SCAN_CHAINS-1:0]                edge_scan_out;

  // Reset synchronizers
  ldpc_sync u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  ldpc_sync u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (port_rst_n)
  );

  // Soft metric input
  ldpc_top_skid #(
    .WIDTH (METRIC_BUS_BITS + 1)
  ) u_input_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (sm_valid),
    .in_data   ({sm_first, sm_data}),
    .in_ready  (sm_ready),
    .out_valid (edge_sm_valid),
    .out_data  ({edge_sm_first, edge_sm_data}),
    .out_ready (edge_sm_ready)
  );

  // Decision output
  ldpc_top_output_pipe #(
    .WIDTH (DECISION_BEAT_BITS)
  ) u_output_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (edge_dec_valid),
    .in_data   ({edge_dec_uncorrected, edge_dec_last, edge_dec_data}),
    .in_ready  (edge_dec_ready),
    .out_valid (dec_valid),
    .out_data  (pin_dec_beat),
    .out_ready (dec_ready)
  );

  assign dec_data = pin_dec_beat[DECISION_BITS-1:0];
  assign dec_last = pin_dec_beat[DECISION_BITS];
  assign dec_uncorrected = pin_dec_beat[DECISION_BITS+1];

  // Window sequencer
  ldpc_top_sequencer #(
    .ENGINES (ENGINES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .step_ready        (step_ready),
    .step_stream_start (step_stream_start),
    .offset            (cfg_offset),
    .step_start        (step_start),
    .role_valid        (role_valid),
    .role_first        (role_first),
    .role_oldest       (role_oldest),
    .role_erased       (role_erased),
    .role_retire       (role_retire),
    .step_offset       (step_offset),
    .edge_retire       (edge_retire),
    .load_select       (load_select),
    .return_shift      (return_shift),
    .forward_shift     (forward_shift)
  );

  // Load broadcast
  ldpc_top_load_broadcast #(
    .ENGINES (ENGINES)
  ) u_load_broadcast (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .select     (load_select),
    .in_valid   (edge_load_valid),
    .in_column  (edge_load_column),
    .in_data    (edge_load_data),
    .out_valid  (engine_load_valid),
    .out_column (engine_load_column),
    .out_data   (engine_load_data)
  );

  // Retire select
  ldpc_top_retire_select #(
    .ENGINES (ENGINES)
  ) u_retire_select (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (engine_retire_valid),
    .in_data   (engine_retire_data),
    .out_valid (edge_retire_valid),
    .out_data  (edge_retire_data)
  );

  // Register block
  ldpc_top_registers u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .retire_valid        (edge_retire_valid),
    .stat_interval       (stat_interval),
    .stat_zero_to_one    (stat_zero_to_one),
    .stat_one_to_zero    (stat_one_to_zero),
    .stat_adjacent_pairs (stat_adjacent_pairs),
    .stat_uncorrected    (stat_uncorrected),
    .stat_positions      (stat_positions),
    .stat_framing_errors (stat_framing_errors),
    .cfg_offset          (cfg_offset),
    .cfg_shift           (cfg_shift),
    .cfg_interval        (cfg_interval)
  );

  // Register port
  ldpc_top_register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  // Edge unit
  ldpc_edge u_edge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[EDGE_SCAN_CHAINS-1:0]),
    .scan_out            (edge_scan_out),
    .sm_valid            (edge_sm_valid),
    .sm_first            (edge_sm_first),
    .sm_data             (edge_sm_data),
    .sm_ready            (edge_sm_ready),
    .dec_valid           (edge_dec_valid),
    .dec_data            (edge_dec_data),
    .dec_last            (edge_dec_last),
    .dec_uncorrected     (edge_dec_uncorrected),
    .dec_ready           (edge_dec_ready),
    .load_valid          (edge_load_valid),
    .load_column         (edge_load_column),
    .load_data           (edge_load_data),
    .retire_valid        (edge_retire_valid),
    .retire_data         (edge_retire_data),
    .seq_step_start      (step_start),
    .seq_retire          (edge_retire),
    .seq_step_ready      (step_ready),
    .seq_stream_start    (step_stream_start),
    .cfg_shift           (cfg_shift),
    .cfg_interval        (cfg_interval),
    .stat_interval       (stat_interval),
    .stat_zero_to_one    (stat_zero_to_one),
    .stat_one_to_zero    (stat_one_to_zero),
    .stat_adjacent_pairs (stat_adjacent_pairs),
    .stat_uncorrected    (stat_uncorrected),
    .stat_positions      (stat_positions),
    .stat_framing_errors (stat_framing_errors)
  );

  // Engine 0
  ldpc_engine u_engine_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[0]),
    .scan_out       (engine_scan_out[0]),
    .seq_step_start (step_start),
    .seq_valid      (role_valid[0]),
    .seq_first      (role_first[0]),
    .seq_oldest     (role_oldest[0]),
    .seq_erased     (role_erased[0]),
    .seq_retire     (role_retire[0]),
    .seq_offset     (step_offset),
    .fwd_out_data   (forward_out_data[0]),
    .fwd_out_parity (forward_out_parity[0]),
    .fwd_in_data    (forward_in_data[0]),
    .fwd_in_parity  (forward_in_parity[0]),
    .ret_out_data   (return_out_data[0]),
    .ret_in_data    (return_in_data[0]),
    .load_valid     (engine_load_valid[0]),
    .load_column    (engine_load_column),
    .load_data      (engine_load_data),
    .retire_valid   (engine_retire_valid[0]),
    .retire_data    (engine_retire_data[0])
  );

  // Engine 1
  ldpc_engine u_engine_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[1]),
    .scan_out       (engine_scan_out[1]),
    .seq_step_start (step_start),
    .seq_valid      (role_valid[1]),
    .seq_first      (role_first[1]),
    .seq_oldest     (role_oldest[1]),
    .seq_erased     (role_erased[1]),
    .seq_retire     (role_retire[1]),
    .seq_offset     (step_offset),
    .fwd_out_data   (forward_out_data[1]),
    .fwd_out_parity (forward_out_parity[1]),
    .fwd_in_data    (forward_in_data[1]),
    .fwd_in_parity  (forward_in_parity[1]),
    .ret_out_data   (return_out_data[1]),
    .ret_in_data    (return_in_data[1]),
    .load_valid     (engine_load_valid[1]),
    .load_column    (engine_load_column),
    .load_data      (engine_load_data),
    .retire_valid   (engine_retire_valid[1]),
    .retire_data    (engine_retire_data[1])
  );

  // Engine 2
  ldpc_engine u_engine_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[2]),
    .scan_out       (engine_scan_out[2]),
    .seq_step_start (step_start),
    .seq_valid      (role_valid[2]),
    .seq_first      (role_first[2]),
    .seq_oldest     (role_oldest[2]),
    .seq_erased     (role_erased[2]),
    .seq_retire     (role_retire[2]),
    .seq_offset     (step_offset),
    .fwd_out_data   (forward_out_data[2]),
    .fwd_out_parity (forward_out_parity[2]),
    .fwd_in_data    (forward_in_data[2]),
    .fwd_in_parity  (forward_in_parity[2]),
    .ret_out_data   (return_out_data[2]),
    .ret_in_data    (return_in_data[2]),
    .load_valid     (engine_load_valid[2]),
    .load_column    (engine_load_column),
    .load_data      (engine_load_data),
    .retire_valid   (engine_retire_valid[2]),
    .retire_data    (engine_retire_data[2])
  );

  // Engine 3
  ldpc_engine u_engine_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[3]),
    .scan_out       (engine_scan_out[3]),
    .seq_step_start (step_start),
    .seq_valid      (role_valid[3]),
    .seq_first      (role_first[3]),
    .seq_oldest     (role_oldest[3]),
    .seq_erased     (role_erased[3]),
    .seq_retire     (role_retire[3]),
    .seq_offset     (step_offset),
    .fwd_out_data   (forward_out_data[3]),
    .fwd_out_parity (forward_out_parity[3]),
    .fwd_in_data    (forward_in_data[3]),
    .fwd_in_parity  (forward_in_parity[3]),
    .ret_out_data   (return_out_data[3]),
    .ret_in_data    (return_in_data[3]),
    .load_valid     (engine_load_valid[3]),
    .load_column    (engine_load_column),
    .load_data      (engine_load_data),
    .retire_valid   (engine_retire_valid[3]),
    .retire_data    (engine_retire_data[3])
  );

  // Ring links
  // Engine 0 to engine 1
  ldpc_top_forward_link u_fwd_rot_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .shift      (forward_shift),
    .in_data    (forward_out_data[0]),
    .in_parity  (forward_out_parity[0]),
    .out_data   (forward_in_data[1]),
    .out_parity (forward_in_parity[1])
  );

  // Engine 1 back to engine 0
  ldpc_top_return_link u_ret_rot_0 (
    .clk      (clk),
    .shift    (return_shift),
    .in_data  (return_out_data[1]),
    .out_data (return_in_data[0])
  );

  // Engine 1 to engine 2
  ldpc_top_forward_link u_fwd_rot_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .shift      (forward_shift),
    .in_data    (forward_out_data[1]),
    .in_parity  (forward_out_parity[1]),
    .out_data   (forward_in_data[2]),
    .out_parity (forward_in_parity[2])
  );

  // Engine 2 back to engine 1
  ldpc_top_return_link u_ret_rot_1 (
    .clk      (clk),
    .shift    (return_shift),
    .in_data  (return_out_data[2]),
    .out_data (return_in_data[1])
  );

  // Engine 2 to engine 3
  ldpc_top_forward_link u_fwd_rot_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .shift      (forward_shift),
    .in_data    (forward_out_data[2]),
    .in_parity  (forward_out_parity[2]),
    .out_data   (forward_in_data[3]),
    .out_parity (forward_in_parity[3])
  );

  // Engine 3 back to engine 2
  ldpc_top_return_link u_ret_rot_2 (
    .clk      (clk),
    .shift    (return_shift),
    .in_data  (return_out_data[3]),
    .out_data (return_in_data[2])
  );

  // Engine 3 to engine 0
  ldpc_top_forward_link u_fwd_rot_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .shift      (forward_shift),
    .in_data    (forward_out_data[3]),
    .in_parity  (forward_out_parity[3]),
    .out_data   (forward_in_data[0]),
    .out_parity (forward_in_parity[0])
  );

  // Engine 0 back to engine 3
  ldpc_top_return_link u_ret_rot_3 (
    .clk      (clk),
    .shift    (return_shift),
    .in_data  (return_out_data[0]),
    .out_data (return_in_data[3])
  );

  // Scan chains
  // Chain 2k+h runs through engine k's chains 2h and 2h+1, after edge chain h for k = 0.
  // The top's own flops, the register clock chain 8 and the chain ends at scan_out are
  // stitched in layout, so scan_out is tied low here.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_scan
    for (genvar half = 0; half < ENGINE_SCAN_CHAINS / 2; half++) begin : g_half
      if (engine == 0) begin : g_after_edge
        assign engine_scan_in[engine][2*half] = edge_scan_out[half];
      end else begin : g_from_pin
        assign engine_scan_in[engine][2*half] = scan_in[2*engine+half];
      end
      assign engine_scan_in[engine][2*half+1] = engine_scan_out[engine][2*half];
    end
  end

  assign scan_out = '0;

endmodule
