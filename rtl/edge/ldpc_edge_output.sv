// Decision output
module ldpc_edge_output
  import ldpc_pkg::*;
  import ldpc_code_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Decision port
  output logic                     dec_valid,
  output logic [DECISION_BITS-1:0] dec_data,
  output logic                     dec_last,
  output logic                     dec_uncorrected,
  input  logic                     dec_ready,

  // Slot bookkeeping
  input  logic                     retire_claim,
  input  logic                     position_checked,
  input  logic                     decided_uncorrected,
  input  logic [1:0]               freed_decision,
  output logic                     decision_slot_free,

  // Decision memory read port
  output logic                     decisions_read_enable,
  output logic [5:0]               decisions_read_address,
  input  logic [DECISION_BITS-1:0] decisions_read_data
);

  localparam int WORD_BITS = 5;
  localparam int BEATS = 16;
  localparam int SUBST_WORD = SUBST_COLUMN / 2;
  localparam int SUBST_BIT = (SUBST_COLUMN % 2) * LANES + SUBST_LANE;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    FILL,
    SHOW,
    WAIT,
    HOLD
  } output_state_t;

  output_state_t            state;
  logic                     ready_sampled;
  logic                     complete_slot;
  logic [1:0]               slot_complete;
  logic [1:0]               slot_uncorrected;
  logic [1:0]               free_slots;
  logic [1:0]               free_slots_next;
  logic                     output_slot;
  logic [WORD_BITS-1:0]     word;
  logic                     begin_slot;
  logic                     accepted;
  logic                     finished;
  logic                     undecided;
  logic                     advance;
  logic [WORD_BITS-1:0]     shown_word;
  logic                     shown_last;
  logic [DECISION_BITS-1:0] shown_data;
  logic                     valid_inverted;
  logic                     last_inverted;
  logic                     uncorrected_inverted;
  logic [DECISION_BITS-1:0] data_inverted;

  // Ready input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= dec_ready;
    end
  end

  // Slot bookkeeping
  // A slot is claimed when a retiring step starts and freed when its last
  // beat is accepted, so a retire stream never meets an unsent position.
  assign free_slots_next = free_slots + 2'(finished) - 2'(retire_claim);
  assign decision_slot_free = (free_slots_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 2'd2;
      complete_slot <= 1'b0;
      slot_complete <= '0;
      output_slot <= 1'b0;
    end else begin
      free_slots <= free_slots_next;
      if (finished) begin
        slot_complete[output_slot] <= 1'b0;
        output_slot <= !output_slot;
      end
      if (position_checked) begin
        slot_complete[complete_slot] <= 1'b1;
        complete_slot <= !complete_slot;
      end
    end
  end

  // Take the flag of the position checked before, which the other slot holds
  always_ff @(posedge clk) begin
    if (position_checked) begin
      slot_uncorrected[!complete_slot] <= decided_uncorrected;
    end
  end

  // Beat sequence
  // The ready input is registered, so each beat is shown for one cycle and
  // the next cycle, with dec_valid low, tells whether it transferred. A beat
  // that did not transfer is shown again. The next word is read meanwhile.
  // The last beat waits while its position is the newest checked one, until
  // the next position is checked and the flag is decided.
  assign begin_slot = (state == IDLE) && slot_complete[output_slot];
  assign accepted = (state == WAIT) && ready_sampled;
  assign finished = accepted && (word == WORD_BITS'(BEATS - 1));
  assign shown_word = (state == FILL) ? '0 : word + 1'b1;
  assign shown_last = (shown_word == WORD_BITS'(BEATS - 1));
  assign undecided = shown_last && (output_slot != complete_slot);
  assign advance = (state == FILL) || (((state == HOLD) || (accepted && !finished)) && !undecided);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (begin_slot) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= FILL;
        end
        FILL: begin
          state <= SHOW;
        end
        SHOW: begin
          state <= WAIT;
        end
        WAIT: begin
          if (finished) begin
            state <= IDLE;
          end else if (accepted && undecided) begin
            state <= HOLD;
          end else begin
            state <= SHOW;
          end
        end
        default: begin
          if (!undecided) begin
            state <= SHOW;
          end
        end
      endcase
    end
  end

  // Read the first word, then each next word while its predecessor is shown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decisions_read_enable <= 1'b0;
    end else begin
      decisions_read_enable <= begin_slot || (advance && !shown_last);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_slot) begin
      decisions_read_address <= {output_slot, WORD_BITS'(0)};
    end else begin
      decisions_read_address <= {output_slot, shown_word + 1'b1};
    end
  end

  // Put the freed parity bit in place of the substituted information bit
  always_comb begin
    shown_data = decisions_read_data;
    if (shown_word == WORD_BITS'(SUBST_WORD)) begin
      shown_data[SUBST_BIT] = freed_decision[output_slot];
    end
  end

  // Decision output register, held inverted so each flop drives its port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_inverted <= 1'b1;
      last_inverted <= 1'b1;
      uncorrected_inverted <= 1'b1;
      word <= '0;
    end else begin
      valid_inverted <= !(advance || ((state == WAIT) && !accepted));
      if (advance) begin
        last_inverted <= !shown_last;
        uncorrected_inverted <= !(shown_last && slot_uncorrected[output_slot]);
        word <= shown_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      data_inverted <= ~shown_data;
    end
  end

  assign dec_valid = !valid_inverted;
  assign dec_last = !last_inverted;
  assign dec_uncorrected = !uncorrected_inverted;
  assign dec_data = ~data_inverted;

endmodule
