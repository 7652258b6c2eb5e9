// Step control and load master
module ldpc_edge_load
  import ldpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Sequencer
  input  logic                   seq_step_start,
  input  logic                   seq_retire,
  output logic                   seq_step_ready,
  output logic                   seq_stream_start,

  // Slot bookkeeping
  input  logic                   position_staged,
  input  logic [1:0]             slot_stream_start,
  input  logic                   decision_slot_free,
  output logic                   slot_freed,
  output logic                   retire_claim,
  output logic                   retire_stream_start,

  // Staging memory read port
  output logic                   stage_read_enable,
  output logic [6:0]             stage_read_address,
  input  logic [LOAD_BITS-1:0]   stage_read_data,

  // Load stream
  output logic                   load_valid,
  output logic [COLUMN_BITS-1:0] load_column,
  output logic [LOAD_BITS-1:0]   load_data
);

  // A position loaded in step s retires in step s + 5
  localparam int RETIRE_STEPS = 5;

  logic                   step_start;
  logic                   step_retire;
  logic [1:0]             staged_positions;
  logic [1:0]             staged_positions_next;
  logic                   loading;
  logic                   read_slot;
  logic [COLUMN_BITS-1:0] read_column;
  logic                   read_pending;
  logic [COLUMN_BITS-1:0] pending_column;
  logic                   step_ready_inverted;
  logic                   head_slot;
  logic                   stream_start_inverted;
  logic [RETIRE_STEPS:0]  loaded_stream_start;
  logic                   load_valid_inverted;
  logic [COLUMN_BITS-1:0] load_column_inverted;
  logic [LOAD_BITS-1:0]   load_data_inverted;

  // Sequencer input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_start <= 1'b0;
    end else begin
      step_start <= seq_step_start;
    end
  end

  always_ff @(posedge clk) begin
    step_retire <= seq_retire;
  end

  // Claim a staged position at every step, and a decision slot when it retires
  assign retire_claim = step_start && step_retire;
  assign staged_positions_next = staged_positions + 2'(position_staged) - 2'(step_start);

  // Port registers are held inverted, so each flop drives its port directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_positions <= '0;
      step_ready_inverted <= 1'b1;
    end else begin
      staged_positions <= staged_positions_next;
      step_ready_inverted <= (staged_positions_next == '0) || !decision_slot_free;
    end
  end

  assign seq_step_ready = !step_ready_inverted;

  // Mark the staged position that the next step loads
  // From the step start until its slot is freed, the next position to load is in the other slot.
  assign head_slot = read_slot ^ (loading | step_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_start_inverted <= 1'b1;
    end else begin
      stream_start_inverted <= !slot_stream_start[head_slot];
    end
  end

  assign seq_stream_start = !stream_start_inverted;

  // Keep the marks of the loaded positions until they retire
  // The sequencer sampled the same port register when it started the step. After a step
  // start the last entry belongs to the position that the step retires.
  always_ff @(posedge clk) begin
    if (step_start) begin
      loaded_stream_start <= {loaded_stream_start[RETIRE_STEPS-1:0], seq_stream_start};
    end
  end

  assign retire_stream_start = loaded_stream_start[RETIRE_STEPS];

  // Read the oldest staged position, one column per cycle
  // The slot is released with its last read, which the memory performs
  // before any write of the next position can reach that slot.
  assign slot_freed = loading && (read_column == COLUMN_BITS'(COLUMNS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      read_slot <= 1'b0;
      read_column <= '0;
    end else if (step_start) begin
      loading <= 1'b1;
      read_column <= '0;
    end else if (slot_freed) begin
      loading <= 1'b0;
      read_slot <= !read_slot;
    end else if (loading) begin
      read_column <= read_column + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read_enable <= 1'b0;
    end else begin
      stage_read_enable <= loading;
    end
  end

  always_ff @(posedge clk) begin
    stage_read_address <= {read_slot, read_column};
  end

  // Load output register, two cycles behind the read address, held inverted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      load_valid_inverted <= 1'b1;
      pending_column <= '0;
      load_column_inverted <= '1;
    end else begin
      read_pending <= stage_read_enable;
      load_valid_inverted <= !read_pending;
      pending_column <= stage_read_address[COLUMN_BITS-1:0];
      load_column_inverted <= ~pending_column;
    end
  end

  always_ff @(posedge clk) begin
    load_data_inverted <= ~stage_read_data;
  end

  assign load_valid = !load_valid_inverted;
  assign load_column = ~load_column_inverted;
  assign load_data = ~load_data_inverted;

endmodule
