// Window sequencer
module ldpc_top_sequencer
  import ldpc_pkg::*;
  import ldpc_code_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     step_ready,
  input  logic                     step_stream_start,
  input  logic [1:0]               offset,
  output logic                     step_start,
  output logic [ENGINES-1:0]       role_valid,
  output logic [ENGINES-1:0]       role_first,
  output logic [ENGINES-1:0]       role_oldest,
  output logic [ENGINES-1:0]       role_erased,
  output logic [ENGINES-1:0]       role_retire,
  output logic [1:0]               step_offset,
  output logic                     edge_retire,
  output logic [ENGINES-1:0]       load_select,
  output logic [$clog2(LANES)-1:0] return_shift,
  output logic [$clog2(LANES)-1:0] forward_shift
);

  localparam int CYCLE_BITS = $clog2(STEP_CYCLES);
  localparam int LAST_CYCLE = STEP_CYCLES - 1;
  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int ENGINE_INDEX_BITS = $clog2(ENGINES);

  // Column timing
  // The engines hold the return data of a column in their output registers one cycle
  // before it is issued, and its forward data five cycles after the return data reach
  // the first link rank.
  localparam int RETURN_LEAD = ISSUE_DELAY - 1;
  localparam int FORWARD_LAG = 5;

  // Coupled shift per column counter value, 0 beyond the last column
  localparam int COLUMN_SLOTS = 1 << COLUMN_BITS;

  typedef logic [COLUMN_SLOTS-1:0][SHIFT_BITS-1:0] shift_table_t;

  function automatic shift_table_t coupled_shifts();
    shift_table_t shifts = '0;
    for (int index = 0; index < COLUMNS; index++) begin
      shifts[index] = CODE_SHIFT_D[index];
    end
    return shifts;
  endfunction

  localparam shift_table_t SHIFT_TABLE = coupled_shifts();

  logic [CYCLE_BITS-1:0]                  step_cycle;
  logic                                   spaced;
  logic                                   start;
  logic [ENGINE_INDEX_BITS-1:0]           oldest_index;
  logic [ENGINES-1:0]                     oldest_onehot;
  logic [ENGINES-1:0]                     valid;
  logic [ENGINES-1:0]                     stream_start;
  logic [ENGINES-1:0]                     oldest_next;
  logic [ENGINES-1:0]                     erased_next;
  logic                                   pass_begin;
  logic [COLUMN_BITS-1:0]                 column;
  logic [FORWARD_LAG-1:0][SHIFT_BITS-1:0] shift_delay;

  // Step spacing
  assign spaced = (step_cycle == CYCLE_BITS'(LAST_CYCLE));
  assign start = spaced & step_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_cycle <= CYCLE_BITS'(LAST_CYCLE);
      step_start <= 1'b0;
    end else begin
      step_start <= start;
      if (start) begin
        step_cycle <= '0;
      end else if (!spaced) begin
        step_cycle <= step_cycle + 1'b1;
      end
    end
  end

  // Roles of the next step
  assign oldest_onehot = ENGINES'(1) << oldest_index;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_role
    localparam int PREDECESSOR = (engine + ENGINES - 1) % ENGINES;

    // Take known parity only from a predecessor that retired its position last step
    // A position that starts a stream has no predecessor in any of its steps.
    assign oldest_next[engine] = oldest_onehot[engine] & valid[engine];
    assign erased_next[engine] = stream_start[engine]
                               | (oldest_next[engine] ? !role_oldest[PREDECESSOR] : !valid[PREDECESSOR]);
  end

  // Role registers
  // At a step start they still hold the ending step's roles, which give the new first,
  // retire and erased roles. Every step loads a position into its oldest engine, so that
  // engine is marked valid for the steps that follow, and it takes the position's stream
  // start mark with it. The oldest engine decodes its old position in this step, and its
  // erased role is formed from the old mark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role_valid <= '0;
      role_first <= '0;
      role_oldest <= '0;
      role_erased <= '0;
      role_retire <= '0;
      step_offset <= '0;
      edge_retire <= 1'b0;
      valid <= '0;
      stream_start <= '0;
      load_select <= '0;
      oldest_index <= '0;
    end else if (start) begin
      role_valid <= valid;
      role_first <= load_select;
      role_oldest <= oldest_next;
      role_erased <= erased_next;
      role_retire <= role_oldest;
      step_offset <= offset;
      edge_retire <= |role_oldest;
      valid <= valid | oldest_onehot;
      stream_start <= (stream_start & ~oldest_onehot) | (oldest_onehot & {ENGINES{step_stream_start}});
      load_select <= oldest_onehot;
      oldest_index <= oldest_index + 1'b1;
    end
  end

  // Column in the engines' return registers
  // The counter rests at COLUMNS between passes, where the table gives shift 0.
  assign pass_begin = (step_cycle == CYCLE_BITS'(RETURN_LEAD - 1))
                    | (step_cycle == CYCLE_BITS'(RETURN_LEAD - 1 + PASS_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= COLUMN_BITS'(COLUMNS);
    end else if (pass_begin) begin
      column <= '0;
    end else if (column != COLUMN_BITS'(COLUMNS)) begin
      column <= column + 1'b1;
    end
  end

  // Link shifts
  // Each link registers its shift beside its first rank, so these lead that rank by a cycle.
  assign return_shift = SHIFT_TABLE[column];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_delay <= '0;
    end else begin
      shift_delay <= {shift_delay[FORWARD_LAG-2:0], return_shift};
    end
  end

  assign forward_shift = shift_delay[FORWARD_LAG-1];

endmodule
