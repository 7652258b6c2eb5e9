// Old and new check-state banks
module ldpc_engine_check_bank
  import ldpc_pkg::*;
  import ldpc_engine_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           transfer,
  input  logic                           retired_fold,
  input  logic [CHECKS-1:0]              init_sign,
  input  logic                           retired_restart,
  input  message_t [CIRCULANT-1:0]       own_message_a,
  input  message_t [CIRCULANT-1:0]       own_message_b,
  input  logic [ROWS-1:0]                own_row_a,
  input  logic [ROWS-1:0]                own_row_b,
  input  logic [SLOT_BITS-1:0]           own_slot_a,
  input  logic [SLOT_BITS-1:0]           own_slot_b,
  input  message_t [CIRCULANT-1:0]       coupled_message,
  input  logic [ROWS-1:0]                coupled_row,
  input  logic                           coupled_pass,
  input  logic [SLOT_BITS-1:0]           coupled_slot,
  output check_state_t [CHECKS-1:0]      old_state
);

  check_state_t [CHECKS-1:0]       new_state;
  check_state_t [CHECKS-1:0]       new_state_inverted;
  check_state_t [CHECKS-1:0]       next_state;
  logic [CHECKS-1:0][MAG_BITS-1:0] retired_least;

  // Update every check of the rows that receive a message
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [SLOT_BITS-1:0] own_slot;

    assign own_slot = own_row_a[row] ? own_slot_a : own_slot_b;

    for (genvar check = 0; check < CIRCULANT; check++) begin : g_check
      localparam int NUMBER = row * CIRCULANT + check;

      message_t            own;
      message_t            coupled;
      logic [MAG_BITS-1:0] init_least;

      // Take row a's or row b's message, which never hit the same row
      assign own.magnitude = (own_message_a[check].magnitude | {MAG_BITS{!own_row_a[row]}})
                           & (own_message_b[check].magnitude | {MAG_BITS{!own_row_b[row]}});
      assign own.sign = (own_message_a[check].sign & own_row_a[row])
                      | (own_message_b[check].sign & own_row_b[row]);

      assign coupled.magnitude = coupled_message[check].magnitude | {MAG_BITS{!coupled_row[row]}};
      assign coupled.sign = coupled_message[check].sign & coupled_row[row];

      // Start from the retired least when folding, else from the largest magnitude
      assign init_least = retired_least[NUMBER] | {MAG_BITS{!retired_fold}};

      ldpc_engine_check_update u_update (
        .state           (new_state[NUMBER]),
        .own_message     (own),
        .own_slot        (own_slot),
        .coupled_message (coupled),
        .coupled_slot    (coupled_slot),
        .init            (transfer),
        .init_least      (init_least),
        .init_sign       (init_sign[NUMBER]),
        .next_state      (next_state[NUMBER])
      );
    end
  end

  // New states
  // Hold them inverted: the flops have only an inverted output, so the old bank then takes the
  // true states straight from the flops instead of through an inverter per bit.
  // A row without a message and outside a pass boundary computes its own state again, so each
  // row is clocked only in the cycles in which it takes a message or restarts.
  for (genvar row = 0; row < ROWS; row++) begin : g_new_row
    logic new_clk;

    ldpc_clock_gate u_new_gate (
      .clk         (clk),
      .enable      (own_row_a[row] | own_row_b[row] | coupled_row[row] | transfer),
      .test_enable (scan_en),
      .gated_clk   (new_clk)
    );

    always_ff @(posedge new_clk) begin
      new_state_inverted[row * CIRCULANT +: CIRCULANT] <= ~next_state[row * CIRCULANT +: CIRCULANT];
    end
  end

  assign new_state = ~new_state_inverted;

  // Old states, clocked only at a pass boundary
  logic old_clk;

  ldpc_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (transfer | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_state <= new_state;
  end

  // Retired least
  // Only one row takes coupled messages in a cycle, so one comparison per check serves all four
  // rows. Each row's clock gate opens only for the restart and for the row's own messages of the
  // second pass.
  logic [CIRCULANT-1:0][MAG_BITS-1:0] next_retired_least;

  for (genvar check = 0; check < CIRCULANT; check++) begin : g_retired
    logic [MAG_BITS-1:0] current;
    logic [MAG_BITS-1:0] message;

    // Select the receiving row's value
    always_comb begin
      current = '0;
      for (int row = 0; row < ROWS; row++) begin
        current = current | (retired_least[row * CIRCULANT + check] & {MAG_BITS{coupled_row[row]}});
      end
    end

    // Keep the lesser magnitude, or restart
    assign message = coupled_message[check].magnitude;

    always_comb begin
      if (retired_restart) begin
        next_retired_least[check] = MAG_MAX;
      end else if (message < current) begin
        next_retired_least[check] = message;
      end else begin
        next_retired_least[check] = current;
      end
    end
  end

  // Store each row behind its own clock gate, inverted as the new states
  for (genvar row = 0; row < ROWS; row++) begin : g_retired_row
    logic                               retired_clk;
    logic [CIRCULANT-1:0][MAG_BITS-1:0] retired_inverted;

    ldpc_clock_gate u_retired_gate (
      .clk         (clk),
      .enable      (retired_restart | (coupled_row[row] & coupled_pass) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (retired_clk)
    );

    always_ff @(posedge retired_clk) begin
      retired_inverted <= ~next_retired_least;
    end

    assign retired_least[row * CIRCULANT +: CIRCULANT] = ~retired_inverted;
  end

endmodule
