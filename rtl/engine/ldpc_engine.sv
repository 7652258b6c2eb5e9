// Window engine
module ldpc_engine
  import ldpc_pkg::*;
  import ldpc_engine_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  input  logic                          seq_step_start,
  input  logic                          seq_valid,
  input  logic                          seq_first,
  input  logic                          seq_oldest,
  input  logic                          seq_erased,
  input  logic                          seq_retire,
  input  logic [1:0]                    seq_offset,

  output logic [LINK_BITS-1:0]          fwd_out_data,
  output logic                          fwd_out_parity,
  input  logic [LINK_BITS-1:0]          fwd_in_data,
  input  logic                          fwd_in_parity,
  output logic [LINK_BITS-1:0]          ret_out_data,
  input  logic [LINK_BITS-1:0]          ret_in_data,

  input  logic                          load_valid,
  input  logic [COLUMN_BITS-1:0]        load_column,
  input  logic [LOAD_BITS-1:0]          load_data,
  output logic                          retire_valid,
  output logic [RETIRE_BITS-1:0]        retire_data
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // Input registers
  logic                   step_start;
  logic                   in_valid;
  logic                   in_first;
  logic                   in_oldest;
  logic                   in_erased;
  logic                   in_retire;
  logic [1:0]             in_offset;
  logic [LINK_BITS-1:0]   fwd_in_word;
  message_t [LANES-1:0]   fwd_in;
  logic                   fwd_in_beat;
  message_t [LANES-1:0]   ret_in;
  logic                   load_write;
  logic [COLUMN_BITS-1:0] load_address;
  logic [LOAD_BITS-1:0]   load_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_start <= 1'b0;
      fwd_in_beat <= 1'b0;
      load_write <= 1'b0;
    end else begin
      step_start <= seq_step_start;
      fwd_in_beat <= fwd_in_parity;
      load_write <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_valid <= seq_valid;
    in_first <= seq_first;
    in_oldest <= seq_oldest;
    in_erased <= seq_erased;
    in_retire <= seq_retire;
    in_offset <= seq_offset;
    fwd_in_word <= fwd_in_data;
    ret_in <= ret_in_data;
  end

  // Load registers, clocked only with a load
  // They feed only the register files' write port, which load_write enables a cycle later.
  logic load_clk;

  ldpc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_address <= load_column;
    load_word <= load_data;
  end

  assign fwd_in = fwd_in_word;

  // Roles of the step, and the decoding bank that a first step flips
  logic       valid;
  logic       first;
  logic       oldest;
  logic       erased;
  logic       retire;
  logic [1:0] offset;
  logic       bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
      oldest <= 1'b0;
      erased <= 1'b0;
      retire <= 1'b0;
      offset <= 2'd1;
      bank <= 1'b0;
    end else if (step_start) begin
      valid <= in_valid;
      first <= in_first;
      oldest <= in_oldest;
      erased <= in_erased;
      retire <= in_retire;
      offset <= in_offset;
      bank <= bank ^ in_first;
    end
  end

  // Column schedule
  logic          transfer;
  logic          parity_beat;
  column_stage_t stage_return;
  column_stage_t stage_issue;
  column_stage_t stage_rotate;
  column_stage_t stage_write;
  column_stage_t stage_update;
  column_stage_t stage_receive;
  column_stage_t stage_forward;

  ldpc_engine_schedule u_schedule (
    .clk           (clk),
    .rst_n         (rst_n),
    .step_start    (step_start),
    .transfer      (transfer),
    .parity_beat   (parity_beat),
    .stage_return  (stage_return),
    .stage_issue   (stage_issue),
    .stage_rotate  (stage_rotate),
    .stage_write   (stage_write),
    .stage_update  (stage_update),
    .stage_receive (stage_receive),
    .stage_forward (stage_forward)
  );

  // Check states
  check_state_t [CHECKS-1:0]    old_state;
  logic                         retired_fold;
  logic [CHECKS-1:0]            init_sign;
  message_t [CIRCULANT-1:0]     own_message_a;
  message_t [CIRCULANT-1:0]     own_message_b;
  logic [ROWS-1:0]              own_row_a;
  logic [ROWS-1:0]              own_row_b;
  logic [ROWS-1:0]              coupled_row;

  // Register the rows that receive messages, a cycle ahead of the update
  // The predecessor's messages are folded unless this engine's coupled edges are known or erased.
  logic own_update;
  logic coupled_update;

  assign own_update = stage_write.active & valid;
  assign coupled_update = stage_receive.active & valid & !oldest & !erased;

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      own_row_a[row] <= own_update & (stage_write.code.row_a == 2'(row));
      own_row_b[row] <= own_update & (stage_write.code.row_b == 2'(row));
      coupled_row[row] <= coupled_update & (stage_receive.code.row_d == 2'(row));
    end
    if (!rst_n) begin
      own_row_a <= '0;
      own_row_b <= '0;
      coupled_row <= '0;
    end
  end

  // Fold the retired bits into the new states at both pass boundaries of an oldest step
  // The first boundary is the cycle of step_start, at whose end the roles load, so it takes them
  // from the input registers.
  assign retired_fold = step_start ? (in_valid & in_oldest & !in_erased) : (valid & oldest & !erased);

  // Restart the retired least at the second pass's boundary
  logic retired_restart;

  assign retired_restart = transfer & !step_start;

  ldpc_engine_check_bank u_check_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .transfer        (transfer),
    .retired_fold    (retired_fold),
    .init_sign       (init_sign),
    .retired_restart (retired_restart),
    .own_message_a   (own_message_a),
    .own_message_b   (own_message_b),
    .own_row_a       (own_row_a),
    .own_row_b       (own_row_b),
    .own_slot_a      (stage_update.code.slot_a),
    .own_slot_b      (stage_update.code.slot_b),
    .coupled_message (fwd_in),
    .coupled_row     (coupled_row),
    .coupled_pass    (stage_forward.pass),
    .coupled_slot    (stage_forward.code.slot_d),
    .old_state       (old_state)
  );

  // Return messages, empty when this engine gives none
  message_t [CIRCULANT-1:0] ret_out;
  logic                     return_silent;

  assign return_silent = !valid | oldest | erased | (first & !stage_return.pass);

  ldpc_engine_return_read u_return_read (
    .clk       (clk),
    .old_state (old_state),
    .row_d     (stage_return.code.row_d),
    .slot_d    (stage_return.code.slot_d),
    .offset    (offset),
    .silent    (return_silent),
    .message   (ret_out)
  );

  assign ret_out_data = ret_out;

  // Own check-to-variable messages, zero from empty old states or erased coupled edges
  message_t [LANES-1:0] check_a;
  message_t [LANES-1:0] check_b;
  logic                 own_silent;

  assign own_silent = erased | (first & !stage_issue.pass);

  ldpc_engine_own_read u_own_read (
    .clk            (clk),
    .old_state      (old_state),
    .select_row_a   (stage_issue.code.row_a),
    .select_slot_a  (stage_issue.code.slot_a),
    .select_row_b   (stage_issue.code.row_b),
    .select_slot_b  (stage_issue.code.slot_b),
    .offset         (offset),
    .silent         (own_silent),
    .rotate_shift_a (stage_rotate.code.shift_a),
    .rotate_shift_b (stage_rotate.code.shift_b),
    .message_a      (check_a),
    .message_b      (check_b)
  );

  // Lane results
  logic [LANES-1:0]     decision;
  logic [LANES-1:0]     channel_sign;
  message_t [LANES-1:0] variable_a;
  message_t [LANES-1:0] variable_b;
  message_t [LANES-1:0] variable_d;
  logic [LANES-1:0]     sign_a;
  logic [LANES-1:0]     sign_b;
  logic [LANES-1:0]     sign_d;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sign_a[lane] = variable_a[lane].sign;
      sign_b[lane] = variable_b[lane].sign;
      sign_d[lane] = variable_d[lane].sign;
    end
  end

  // Macros
  // Column reads in cycle C and column writes in C + 3 address different columns, and loads and
  // retires use the idle bank, so no macro reads the word that it writes in the same cycle.
  logic                 issue;
  logic                 write;
  logic                 retire_read;
  logic [LOAD_BITS-1:0] llr_word;
  logic [63:0]          own_sign_word;
  logic [63:0]          coupled_sign_word;
  logic [63:0]          posterior_word;

  assign issue = stage_issue.active & valid;
  assign write = stage_write.active & valid;

  ldpc_ram_128x64 u_llr_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (issue),
    .read_address  ({bank, stage_issue.column}),
    .read_data     (llr_word[LOAD_BITS/2-1:0]),
    .write_enable  (load_write),
    .write_address ({!bank, load_address}),
    .write_data    (load_word[LOAD_BITS/2-1:0])
  );

  ldpc_ram_128x64 u_llr_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (issue),
    .read_address  ({bank, stage_issue.column}),
    .read_data     (llr_word[LOAD_BITS-1:LOAD_BITS/2]),
    .write_enable  (load_write),
    .write_address ({!bank, load_address}),
    .write_data    (load_word[LOAD_BITS-1:LOAD_BITS/2])
  );

  ldpc_ram_128x64 u_own_sign (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (issue),
    .read_address  ({1'b0, stage_issue.column}),
    .read_data     (own_sign_word),
    .write_enable  (write),
    .write_address ({1'b0, stage_write.column}),
    .write_data    ({sign_b, sign_a})
  );

  ldpc_ram_128x64 u_coupled_sign (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (issue),
    .read_address  ({1'b0, stage_issue.column}),
    .read_data     (coupled_sign_word),
    .write_enable  (write),
    .write_address ({1'b0, stage_write.column}),
    .write_data    ({{(64-LANES){1'b0}}, sign_d})
  );

  ldpc_ram_128x64 u_posterior (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (retire_read),
    .read_address  ({!bank, stage_return.column}),
    .read_data     (posterior_word),
    .write_enable  (write),
    .write_address ({bank, stage_write.column}),
    .write_data    ({channel_sign, decision})
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ldpc_engine_lane u_lane (
      .clk          (clk),
      .llr          (llr_word[lane*LLR_BITS +: LLR_BITS]),
      .old_sign_a   (own_sign_word[lane]),
      .old_sign_b   (own_sign_word[LANES + lane]),
      .old_sign_d   (coupled_sign_word[lane]),
      .check_a      (check_a[lane]),
      .check_b      (check_b[lane]),
      .check_d      (ret_in[lane]),
      .variable_a   (variable_a[lane]),
      .variable_b   (variable_b[lane]),
      .variable_d   (variable_d[lane]),
      .decision     (decision[lane]),
      .channel_sign (channel_sign[lane])
    );
  end

  // Own updates into check order
  ldpc_engine_own_write u_own_write (
    .clk        (clk),
    .variable_a (variable_a),
    .variable_b (variable_b),
    .shift_a    (stage_write.code.shift_a),
    .shift_b    (stage_write.code.shift_b),
    .message_a  (own_message_a),
    .message_b  (own_message_b)
  );

  // Accumulate the oldest position's final decisions, and keep the predecessor's parity beat
  logic [CHECKS-1:0] parity_sent;

  ldpc_engine_parity u_parity (
    .clk        (clk),
    .clear      (step_start),
    .accumulate (write & oldest & stage_write.pass),
    .decisions  (decision),
    .row_d      (stage_write.code.row_d),
    .shift_d    (stage_write.code.shift_d),
    .receive    (fwd_in_beat),
    .received   (fwd_in_word[CHECKS-1:0]),
    .fold       (retired_fold),
    .sent       (parity_sent),
    .init_sign  (init_sign)
  );

  // Forward port
  // Port registers hold their data inverted, so that each flop drives its port from its inverted
  // output without an inverter.
  logic                 parity_send;
  logic [LINK_BITS-1:0] fwd_out_inverted;

  assign parity_send = parity_beat & valid & oldest;

  always_ff @(posedge clk) begin
    if (parity_send) begin
      fwd_out_inverted <= ~{{(LINK_BITS-CHECKS){1'b0}}, parity_sent};
    end else begin
      fwd_out_inverted <= ~variable_d;
    end
  end

  assign fwd_out_data = ~fwd_out_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_out_parity <= 1'b0;
    end else begin
      fwd_out_parity <= parity_send;
    end
  end

  // Retire the idle posterior bank, one column a cycle during the first pass
  logic retire_pending;

  assign retire_read = retire & stage_return.active & !stage_return.pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_pending <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      retire_pending <= retire_read;
      retire_valid <= retire_pending;
    end
  end

  logic [RETIRE_BITS-1:0] retire_inverted;

  always_ff @(posedge clk) begin
    retire_inverted <= ~(posterior_word & {RETIRE_BITS{retire_pending}});
  end

  assign retire_data = ~retire_inverted;

endmodule
