// Check state update with two messages
module ldpc_engine_check_update
  import ldpc_pkg::*;
  import ldpc_engine_pkg::*;
(
  input  check_state_t         state,
  input  message_t             own_message,
  input  logic [SLOT_BITS-1:0] own_slot,
  input  message_t             coupled_message,
  input  logic [SLOT_BITS-1:0] coupled_slot,
  input  logic                 init,
  input  logic [MAG_BITS-1:0]  init_least,
  input  logic                 init_sign,
  output check_state_t         next_state
);

  // An absent message has the largest magnitude and sign 0, so it leaves the state as it is.
  logic [MAG_BITS-1:0] own;
  logic [MAG_BITS-1:0] coupled;

  assign own = own_message.magnitude;
  assign coupled = coupled_message.magnitude;

  // Order the two messages
  logic                 coupled_lower;
  logic [MAG_BITS-1:0]  low;
  logic [MAG_BITS-1:0]  high;
  logic [SLOT_BITS-1:0] low_slot;

  assign coupled_lower = coupled < own;
  assign low = coupled_lower ? coupled : own;
  assign high = coupled_lower ? own : coupled;
  assign low_slot = coupled_lower ? coupled_slot : own_slot;

  // Merge them with the stored least pair
  logic                new_least;
  logic [MAG_BITS-1:0] least;
  logic [MAG_BITS-1:0] second;

  assign new_least = low < state.least;
  assign least = new_least ? low : state.least;

  always_comb begin
    if (new_least) begin
      second = (high < state.least) ? high : state.least;
    end else begin
      second = (low < state.second) ? low : state.second;
    end
  end

  // Restart at the pass boundary
  // The restart ORs the first coupled slot into the index, which lifts it above every own slot, so
  // that a retired least in m1 sends m1, not m2, to every own edge. No message arrives at a restart.
  localparam logic [SLOT_BITS-1:0] RETIRED_SLOT = SLOT_BITS'(OWN_EDGES);

  always_comb begin
    next_state.least = init ? init_least : least;
    next_state.second = second | {MAG_BITS{init}};
    next_state.index = (new_least ? low_slot : state.index) | (RETIRED_SLOT & {SLOT_BITS{init}});
    next_state.sign_product = init ? init_sign : state.sign_product ^ own_message.sign ^ coupled_message.sign;
  end

endmodule
