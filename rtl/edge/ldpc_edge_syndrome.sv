// Syndrome of retired positions
module ldpc_edge_syndrome
  import ldpc_pkg::*;
  import ldpc_code_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Received column
  input  logic                   beat_valid,
  input  logic [COLUMN_BITS-1:0] beat_column,
  input  logic [LANES-1:0]       beat_decisions,
  input  logic                   beat_last,
  input  logic                   retire_stream_start,

  // Position results
  output logic                   position_checked,
  output logic                   position_decided,
  output logic                   decided_uncorrected
);

  localparam int SHIFT_BITS = $clog2(CIRCULANT);
  localparam int TABLE_ENTRIES = 1 << COLUMN_BITS;

  typedef struct packed {
    logic [1:0]            row_a;
    logic [1:0]            row_b;
    logic [1:0]            row_d;
    logic [SHIFT_BITS-1:0] shift_a;
    logic [SHIFT_BITS-1:0] shift_b;
    logic [SHIFT_BITS-1:0] shift_d;
  } column_code_t;

  // Table of the column that follows each column, filled to the counter's
  // range so that every read is defined
  function automatic column_code_t column_code(int column);
    column_code_t code;
    code.row_a = CODE_ROW_A[column];
    code.row_b = CODE_ROW_B[column];
    code.row_d = CODE_ROW_D[column];
    code.shift_a = CODE_SHIFT_A[column];
    code.shift_b = CODE_SHIFT_B[column];
    code.shift_d = CODE_SHIFT_D[column];
    return code;
  endfunction

  function automatic column_code_t [TABLE_ENTRIES-1:0] following_codes();
    column_code_t [TABLE_ENTRIES-1:0] codes;
    codes = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      codes[column] = column_code((column + 1) % COLUMNS);
    end
    return codes;
  endfunction

  localparam column_code_t FIRST_CODE = column_code(0);
  localparam column_code_t [TABLE_ENTRIES-1:0] FOLLOWING_CODES = following_codes();

  column_code_t      code;
  logic [LANES-1:0]  rotated_a;
  logic [LANES-1:0]  rotated_b;
  logic [LANES-1:0]  rotated_d;
  logic [CHECKS-1:0] own_syndrome;
  logic [CHECKS-1:0] carry_syndrome;
  logic              summed;
  logic              rows_fail;
  logic              held;
  logic              held_fails;

  // Hold the code of the column that the next beat carries
  // The table is read from the column register, off the counter's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= FIRST_CODE;
    end else if (beat_valid) begin
      code <= FOLLOWING_CODES[beat_column];
    end
  end

  // Rotate the decisions into check order
  ldpc_rotate #(
    .LANES (LANES),
    .WIDTH (1),
    .LEFT  (1'b1)
  ) u_rotate_a (
    .data_in  (beat_decisions),
    .shift    (code.shift_a),
    .data_out (rotated_a)
  );

  ldpc_rotate #(
    .LANES (LANES),
    .WIDTH (1),
    .LEFT  (1'b1)
  ) u_rotate_b (
    .data_in  (beat_decisions),
    .shift    (code.shift_b),
    .data_out (rotated_b)
  );

  ldpc_rotate #(
    .LANES (LANES),
    .WIDTH (1),
    .LEFT  (1'b1)
  ) u_rotate_d (
    .data_in  (beat_decisions),
    .shift    (code.shift_d),
    .data_out (rotated_d)
  );

  // Accumulate own rows and the coupled rows of the next position
  // The first column starts the own rows from the carry of the position
  // before, and the carry restarts with this position's coupled rows.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [CIRCULANT-1:0] own_update;
    logic [CIRCULANT-1:0] coupled_update;
    logic [CIRCULANT-1:0] own_base;
    logic [CIRCULANT-1:0] carry_base;

    assign own_update = ((code.row_a == 2'(row)) ? rotated_a : '0)
                      ^ ((code.row_b == 2'(row)) ? rotated_b : '0);
    assign coupled_update = (code.row_d == 2'(row)) ? rotated_d : '0;
    assign own_base = (beat_column == '0) ? carry_syndrome[row*CIRCULANT +: CIRCULANT]
                                          : own_syndrome[row*CIRCULANT +: CIRCULANT];
    assign carry_base = (beat_column == '0) ? '0 : carry_syndrome[row*CIRCULANT +: CIRCULANT];

    always_ff @(posedge clk) begin
      if (beat_valid) begin
        own_syndrome[row*CIRCULANT +: CIRCULANT] <= own_base ^ own_update;
        carry_syndrome[row*CIRCULANT +: CIRCULANT] <= carry_base ^ coupled_update;
      end
    end
  end

  // Check the complete syndrome
  // A position that starts a stream is coupled to bits never seen, so its rows always fail.
  assign rows_fail = (own_syndrome != '0) || retire_stream_start;

  // Decide the held position's flag from its own rows and its successor's
  // Each checked position is held until the next one is checked. Its flag is set when the rows
  // of either fail, because residual errors can leave their own position's rows whole and fail
  // only the next position's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summed <= 1'b0;
      position_checked <= 1'b0;
      position_decided <= 1'b0;
      held <= 1'b0;
    end else begin
      summed <= beat_last;
      position_checked <= summed;
      position_decided <= summed && held;
      if (summed) begin
        held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (summed) begin
      decided_uncorrected <= held_fails || rows_fail;
      held_fails <= rows_fail;
    end
  end

endmodule
