// Decoder top-level testbench
module ldpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case storage
  localparam int INPUT_DEPTH = 8192;
  localparam int DECISION_DEPTH = 4096;
  localparam int COUNTER_DEPTH = 7 * 256;
  localparam int CANDIDATES = 8;
  localparam int CONFIG_DEPTH = 256;
  localparam int BEATS_PER_POSITION = 36;
  localparam int DECISION_BEATS = 16;
  localparam int RECORD_LINES = 7;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_INTERVAL = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_MASK_REVISION = 8'h04;
  localparam logic [7:0] ADDRESS_SNAP_INTERVAL = 8'h10;
  localparam logic [7:0] ADDRESS_SNAP_UNCORRECTED = 8'h14;
  localparam logic [7:0] ADDRESS_SNAP_POSITIONS = 8'h15;
  localparam logic [7:0] ADDRESS_SNAP_FRAMING_ERRORS = 8'h16;
  localparam logic [7:0] ADDRESS_HOLD_INTERVAL = 8'h20;
  localparam logic [7:0] ADDRESS_HOLD_CHECK = 8'h27;
  localparam int SNAP_COUNTERS = 6;

  // Register contents
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0031;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0073;
  localparam logic [31:0] INTERVAL_RESET = 32'h0000_0400;
  localparam logic [31:0] INTERVAL_MASK = 32'h0000_FFFF;

  // Expected MASK_REVISION
  // The design file gives it for each configuration, so that the bench text stays the same from
  // one mask revision to the next. Without it every run fails before the first reset ends.
`ifdef LDPC_MASK_REVISION
  localparam logic [31:0] MASK_REVISION_VALUE = `LDPC_MASK_REVISION;
  localparam bit MASK_REVISION_GIVEN = 1'b1;
`else
  localparam logic [31:0] MASK_REVISION_VALUE = 32'h0;
  localparam bit MASK_REVISION_GIVEN = 1'b0;
`endif

  // Bench timing
  localparam int CORE_RESET_CYCLES = 20;
  localparam int CORE_RESET_LATENCY = 4;
  localparam int REGISTER_RESET_CYCLES = 6;
  localparam int ACK_TIMEOUT = 40;
  localparam int DRAIN_CYCLES = 400;
  localparam int QUIET_CYCLES = 4000;
  localparam int STEP_CYCLES_LIMIT = 96;
  localparam int WINDOW_LAG = 6;
  localparam int LAST_BEAT_LAG = 7;

  // reg_clk is 9.97 ns from an odd phase, so its edges never meet clk's and sweep all phases
  localparam realtime REG_CLOCK_HALF = 4.985ns;
  localparam realtime REG_CLOCK_PHASE = 2.123ns;
  localparam realtime RESET_SKEW = 0.31ns;
  localparam realtime DRIVE_SKEW = 0.2ns;

  // Decision and counter sets
  localparam int SET_MAIN = 0;
  localparam int SET_AFTER_RESET = 1;
  localparam int SET_CANDIDATES = 2;

  // Clocks
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  initial begin
    #(REG_CLOCK_PHASE);
    forever #(REG_CLOCK_HALF) reg_clk = ~reg_clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         sm_valid = 1'b0;
  logic         sm_ready;
  logic         sm_first = 1'b0;
  logic [255:0] sm_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [63:0]  dec_data;
  logic         dec_last;
  logic         dec_uncorrected;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  ldpc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .sm_valid        (sm_valid),
    .sm_ready        (sm_ready),
    .sm_first        (sm_first),
    .sm_data         (sm_data),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_last        (dec_last),
    .dec_uncorrected (dec_uncorrected),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (9'h0),
    .scan_out        (scan_out)
  );

  // Protocol checks
  logic checking = 1'b0;
  int   protocol_errors;

  ldpc_tb_protocol protocol (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .enable          (checking),
    .sm_ready        (sm_ready),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_last        (dec_last),
    .dec_uncorrected (dec_uncorrected),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .errors          (protocol_errors)
  );

  // Check tally
  string test_name = "workload";
  int    checks_passed = 0;
  int    checks_failed = 0;

  function automatic void fail(input string message);
    checks_failed = checks_failed + 1;
    $display("ERROR %0.1f ns %s: %s", $realtime / 1ns, test_name, message);
  endfunction

  function automatic void check(input logic condition, input string message);
    if (condition === 1'b1) begin
      checks_passed = checks_passed + 1;
    end else begin
      fail(message);
    end
  endfunction

  function automatic void note(input string message);
    $display("ldpc_tb %0.1f ns %s: %s", $realtime / 1ns, test_name, message);
  endfunction

  // Cycle count
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Case contents
  string        case_name;
  logic [31:0]  case_config [0:CONFIG_DEPTH-1];
  logic [259:0] input_beats [0:INPUT_DEPTH-1];
  logic [67:0]  expected_beats [0:DECISION_DEPTH-1];
  logic [67:0]  after_reset_beats [0:DECISION_DEPTH-1];
  logic [67:0]  candidate_beats [0:CANDIDATES*DECISION_DEPTH-1];
  logic [31:0]  expected_counters [0:COUNTER_DEPTH-1];
  logic [31:0]  after_reset_counters [0:COUNTER_DEPTH-1];
  logic [31:0]  candidate_counters [0:CANDIDATES*COUNTER_DEPTH-1];

  // Case layout
  int input_total = 0;
  int position_total = 0;
  int position_starts [0:INPUT_DEPTH];
  int beat_position [0:INPUT_DEPTH-1];
  bit beat_ends_position [0:INPUT_DEPTH-1];
  int write_total = 0;
  int values_first = 0;
  int beats_expected [0:2];
  int intervals_expected [0:2];
  int candidate_first = 0;
  int candidate_total = 0;
  int candidate_beat_counts [0:CANDIDATES-1];

  // Cases live in tests/cases unless +cases= names another folder
  string cases_folder = "tests/cases";

  function automatic string case_file(input string name);
    return {cases_folder, "/", case_name, "/", name};
  endfunction

  function automatic int case_value(input int index);
    return int'(case_config[values_first + index]);
  endfunction

  task automatic load_case(input string name);
    int run;
    case_name = name;
    for (int index = 0; index < CONFIG_DEPTH; index++) case_config[index] = '0;
    for (int index = 0; index < INPUT_DEPTH; index++) input_beats[index] = '1;
    $readmemh(case_file("config.hex"), case_config);
    $readmemh(case_file("input.hex"), input_beats);
    $readmemh(case_file("expected.hex"), expected_beats);
    $readmemh(case_file("counters.hex"), expected_counters);
    beats_expected[SET_MAIN] = int'(case_config[4]);
    intervals_expected[SET_MAIN] = int'(case_config[5]);
    write_total = int'(case_config[7]);
    values_first = 8 + 2 * write_total;

    // Frame the input as the edge unit will: discard up to the first sm_first, then 36 beats a position
    input_total = 0;
    position_total = 0;
    run = -1;
    while (input_total < INPUT_DEPTH && input_beats[input_total][259:257] == 3'b000) begin
      if (input_beats[input_total][256]) begin
        position_starts[position_total] = input_total;
        position_total = position_total + 1;
        run = 0;
      end
      beat_position[input_total] = position_total - 1;
      beat_ends_position[input_total] = 1'b0;
      if (run >= 0) begin
        run = run + 1;
        if (run == BEATS_PER_POSITION) begin
          beat_ends_position[input_total] = 1'b1;
          run = 0;
        end
      end
      input_total = input_total + 1;
    end
    position_starts[position_total] = input_total;

    note($sformatf("case %s: %0d beats, shift %0d, offset %0d, interval %0d, %0d CONTROL writes, %0d decision beats and %0d intervals expected",
                   name, input_total, case_config[0], case_config[1], case_config[2], write_total,
                   beats_expected[SET_MAIN], intervals_expected[SET_MAIN]));
    check(input_total == int'(case_config[6]),
          $sformatf("input.hex holds %0d beats, config.hex says %0d", input_total, case_config[6]));
  endtask

  // Random streams
  //
  // Each stall pattern has its own generator seeded from +seed, because a simulator seeds
  // $urandom per process and would ignore the seed of the run in the always blocks.
  logic [31:0] source_random = 32'h1;
  logic [31:0] sink_random = 32'h2;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic below_percent(input logic [31:0] state, input int percent);
    return int'(state % 100) < percent;
  endfunction

  // Soft-metric source
  //
  // Beats not on offer carry random data and sm_first, which the port must ignore.
  int source_next = 0;
  int source_stop = 0;
  int source_starve = 0;
  int source_withdraw = 0;
  int source_gap = 0;
  int beats_accepted = 0;
  int starved_cycles = 0;
  int positions_received = 0;
  int count_from_position = 0;
  int last_position_cycle = 0;
  int position_spacing = 0;

  always @(posedge clk) begin : drive_source
    logic accepted;
    logic offer;
    accepted = sm_valid && sm_ready;
    offer = sm_valid;

    // Take the accepted beat off the list
    if (accepted) begin
      beats_accepted = beats_accepted + 1;
      if (beat_ends_position[source_next] && beat_position[source_next] >= count_from_position) begin
        positions_received = positions_received + 1;
      end
      if (sm_first) begin
        if (last_position_cycle > 0 && cycle - last_position_cycle > position_spacing) begin
          position_spacing = cycle - last_position_cycle;
        end
        last_position_cycle = cycle;
      end
      source_next = source_next + 1;
    end

    // Offer a beat, starve the port, or take an offered beat back, with now and then a long gap
    source_random = next_random(source_random);
    if (source_starve > 0 && source_gap == 0 && source_random[31:23] == 9'h0) source_gap = 100 + int'(source_random[8:0]);
    if (source_gap > 0) begin
      offer = 1'b0;
      source_gap = source_gap - 1;
    end else if (!sm_valid || accepted) begin
      offer = source_next < source_stop && source_next < input_total;
      if (offer && below_percent(source_random, source_starve)) offer = 1'b0;
    end else if (below_percent(source_random, source_withdraw)) begin
      offer = 1'b0;
    end
    if (!offer && source_next < source_stop) starved_cycles = starved_cycles + 1;
    sm_valid <= offer;
    if (offer) begin
      sm_first <= input_beats[source_next][256];
      sm_data <= input_beats[source_next][255:0];
    end else begin
      sm_first <= 1'($urandom);
      for (int word = 0; word < 8; word++) sm_data[32*word +: 32] <= $urandom;
    end
  end

  // Decision sink and monitor
  int   sink_stall = 0;
  int   refused_cycles = 0;
  int   sink_block = 0;
  int   sink_stop_at = -1;
  logic sink_hold = 1'b0;
  logic monitor_on = 1'b0;
  int   decision_set = SET_MAIN;
  int   decisions_checked = 0;
  logic [CANDIDATES-1:0] candidate_alive = '0;
  int   last_dec_last_cycle = 0;
  int   step_spacing = 0;
  int   dec_last_count = 0;
  int   flagged_count = 0;
  realtime first_dec_last_time = 0;
  realtime last_dec_last_time = 0;

  function automatic void check_candidates(input logic [65:0] seen);
    logic [65:0] wanted;
    for (int set = 0; set < candidate_total; set++) begin
      if (candidate_alive[set]) begin
        wanted = candidate_beats[set * DECISION_DEPTH + decisions_checked][65:0];
        if (decisions_checked >= candidate_beat_counts[set] || wanted !== seen) begin
          candidate_alive[set] = 1'b0;
          note($sformatf("decision beat %0d rules out the offset from step %0d: expected %h, seen %h",
                         decisions_checked, candidate_first + set, wanted, seen));
        end
      end
    end
    check(candidate_alive != '0, $sformatf("decision beat %0d matches no candidate set", decisions_checked));
  endfunction

  function automatic void check_decision();
    logic [65:0] seen;
    logic [65:0] wanted;
    seen = {dec_uncorrected, dec_last, dec_data};

    // Compare one beat
    if (decision_set == SET_CANDIDATES) begin
      check_candidates(seen);
    end else if (decisions_checked >= beats_expected[decision_set]) begin
      fail($sformatf("decision beat %0d beyond the %0d expected: %h", decisions_checked,
                     beats_expected[decision_set], seen));
    end else begin
      if (decision_set == SET_AFTER_RESET) begin
        wanted = after_reset_beats[decisions_checked][65:0];
      end else begin
        wanted = expected_beats[decisions_checked][65:0];
      end
      check(seen === wanted,
            $sformatf("decision beat %0d (position %0d beat %0d): expected uncorrected %b last %b data %h, seen %b %b %h",
                      decisions_checked, decisions_checked / DECISION_BEATS, decisions_checked % DECISION_BEATS,
                      wanted[65], wanted[64], wanted[63:0], seen[65], seen[64], seen[63:0]));
    end

    // The first position after a core reset is always flagged
    if (decision_set == SET_AFTER_RESET && decisions_checked == DECISION_BEATS - 1) begin
      check(dec_last && dec_uncorrected, "first position after the core reset not flagged uncorrected");
    end
    decisions_checked = decisions_checked + 1;
  endfunction

  always @(posedge clk) begin : take_decisions
    if (monitor_on && dec_valid && dec_ready) begin

      // The window has no flush, so a position leaves only after five more came in
      if (decisions_checked % DECISION_BEATS == 0) begin
        check(positions_received >= decisions_checked / DECISION_BEATS + WINDOW_LAG,
              $sformatf("position %0d left with only %0d complete positions received", decisions_checked / DECISION_BEATS,
                        positions_received));
      end

      // Hold the last beat until the next position has retired, which needs one more position
      if (decisions_checked % DECISION_BEATS == DECISION_BEATS - 1) begin
        check(positions_received >= decisions_checked / DECISION_BEATS + LAST_BEAT_LAG,
              $sformatf("last beat of position %0d left with only %0d complete positions received",
                        decisions_checked / DECISION_BEATS, positions_received));
      end

      // Take a beat
      begin
        check_decision();
        if (dec_last) begin
          if (dec_last_count > 0 && cycle - last_dec_last_cycle > step_spacing) begin
            step_spacing = cycle - last_dec_last_cycle;
          end
          if (dec_last_count == 0) first_dec_last_time = $realtime;
          last_dec_last_time = $realtime;
          last_dec_last_cycle = cycle;
          dec_last_count = dec_last_count + 1;
          if (dec_uncorrected) flagged_count = flagged_count + 1;
        end
      end
    end

    // Choose dec_ready for the next cycle, with now and then a block long enough to stop the steps
    sink_random = next_random(sink_random);
    if (sink_stall > 0 && sink_block == 0 && sink_random[31:23] == 9'h0) sink_block = 100 + int'(sink_random[8:0]);
    if (sink_hold || decisions_checked == sink_stop_at) begin
      dec_ready <= 1'b0;
    end else if (sink_block > 0) begin
      dec_ready <= 1'b0;
      sink_block = sink_block - 1;
      refused_cycles = refused_cycles + 1;
    end else if (below_percent(sink_random, sink_stall)) begin
      dec_ready <= 1'b0;
      refused_cycles = refused_cycles + 1;
    end else begin
      dec_ready <= 1'b1;
    end
  end

  // Register requester
  //
  // Drive the port a little after the reg_clk edge: tasks run from an initial block, where one
  // simulator turns nonblocking assignments into blocking ones and would race the design.
  realtime request_lowered = 0;

  task automatic register_drive(input logic request, input logic write, input logic [7:0] address,
                                input logic [31:0] data);
    #(DRIVE_SKEW);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = request;
  endtask

  // Start right after the edge that showed reg_ack low, or at the next edge
  realtime port_free_edge = -1.0;

  task automatic register_start(input logic write, input logic [7:0] address, input logic [31:0] data);
    if ($realtime != port_free_edge) @(posedge reg_clk);
    register_drive(1'b1, write, address, data);
  endtask

  // Lower the request, with random values on the inputs that no longer count
  task automatic register_lower();
    register_drive(1'b0, 1'($urandom), 8'($urandom), 32'($urandom));
    request_lowered = $realtime;
  endtask

  task automatic register_finish(output logic [31:0] result);
    int waited;
    waited = 0;
    result = 'x;

    // Wait for the acknowledge
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for address %h", ACK_TIMEOUT, reg_addr));
    end
    result = reg_rdata;
    register_lower();

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) fail("reg_ack stuck high");
    port_free_edge = $realtime;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] result);
    register_start(1'b0, address, 32'h0);
    register_finish(result);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    register_start(1'b1, address, data);
    register_finish(result);
    check(result === 32'h0, $sformatf("write to %h returned %h, not 0", address, result));
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] result;
    register_read(address, result);
    check(result === wanted, $sformatf("%s: address %h reads %h, expected %h", what, address, result, wanted));
  endtask

  // Interval counters
  //
  // A snapshot takes eight transfers, about 800 ns, so runs that may stall the decision port
  // hold dec_ready low during the read to keep the next interval from ending.
  int   counter_set = SET_MAIN;
  int   intervals_seen = 0;
  int   intervals_checked = 0;
  logic pause_for_counters = 1'b0;
  logic polling = 1'b1;

  function automatic logic [31:0] expected_counter(input int set, input int index);
    if (set == SET_AFTER_RESET) return after_reset_counters[index];
    if (set >= SET_CANDIDATES) return candidate_counters[(set - SET_CANDIDATES) * COUNTER_DEPTH + index];
    return expected_counters[index];
  endfunction

  task automatic compare_counters(input logic [31:0] values [0:SNAP_COUNTERS]);
    int base;
    int matched;
    base = (intervals_seen - 1) * RECORD_LINES;

    // Candidate sets keep only the ones that still match
    if (counter_set == SET_CANDIDATES) begin
      matched = 0;
      for (int set = 0; set < candidate_total; set++) begin
        if (candidate_alive[set]) begin
          for (int index = 0; index <= SNAP_COUNTERS; index++) begin
            if (values[index] !== expected_counter(SET_CANDIDATES + set, base + index)) candidate_alive[set] = 1'b0;
          end
          if (candidate_alive[set]) begin
            matched = matched + 1;
          end else begin
            note($sformatf("interval %0d counters rule out the offset from step %0d", intervals_seen, candidate_first + set));
          end
        end
      end
      check(matched > 0, $sformatf("interval %0d counters match no candidate set", intervals_seen));
      return;
    end

    // Compare with the model
    if (intervals_seen > intervals_expected[counter_set]) begin
      fail($sformatf("interval %0d completed, only %0d expected", intervals_seen, intervals_expected[counter_set]));
      return;
    end
    for (int index = 0; index <= SNAP_COUNTERS; index++) begin
      check(values[index] === expected_counter(counter_set, base + index),
            $sformatf("interval %0d, snapshot register %h reads %0d, expected %0d", intervals_seen,
                      ADDRESS_SNAP_INTERVAL + 8'(index), values[index], expected_counter(counter_set, base + index)));
    end
  endtask

  task automatic poll_counters();
    logic [31:0] number_after;
    logic [31:0] values [0:SNAP_COUNTERS];
    register_read(ADDRESS_SNAP_INTERVAL, values[0]);
    if (values[0] == intervals_seen) return;

    // Read the set between two reads of its number
    sink_hold = pause_for_counters;
    for (int index = 1; index <= SNAP_COUNTERS; index++) begin
      register_read(ADDRESS_SNAP_INTERVAL + 8'(index), values[index]);
    end
    register_read(ADDRESS_SNAP_INTERVAL, number_after);
    sink_hold = 1'b0;
    if (number_after != values[0]) begin
      fail($sformatf("snapshot moved from interval %0d to %0d during its read", values[0], number_after));
      intervals_seen = int'(values[0]);
      return;
    end
    if (values[0] != intervals_seen + 1) begin
      fail($sformatf("snapshot went from interval %0d to %0d, an interval was missed", intervals_seen, values[0]));
    end
    intervals_seen = int'(values[0]);
    compare_counters(values);
    intervals_checked = intervals_checked + 1;
    note($sformatf("interval %0d: %0d zero-to-one, %0d one-to-zero, %0d pairs, %0d uncorrected, %0d positions, %0d framing errors",
                   values[0], values[1], values[2], values[3], values[4], values[5], values[6]));
  endtask

  // Resets
  realtime core_released = 0;

  task automatic core_reset_assert();
    @(posedge clk);
    #(RESET_SKEW);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(RESET_SKEW);
    rst_n = 1'b1;
    core_released = $realtime;
  endtask

  task automatic register_reset_assert();
    @(posedge reg_clk);
    #(RESET_SKEW);
    reg_rst_n = 1'b0;
  endtask

  task automatic register_reset_release();
    @(posedge reg_clk);
    #(RESET_SKEW);
    reg_rst_n = 1'b1;
  endtask

  // Pulse reg_rst_n, the requester lowering reg_req during it unless told to keep it
  task automatic register_reset_pulse(input logic keep_request);
    register_reset_assert();
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    if (!keep_request) register_lower();
    register_reset_release();
  endtask

  task automatic initial_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    register_reset_release();
    core_reset_release();
    wait_cycles(CORE_RESET_LATENCY + 2);
    checking = 1'b1;
  endtask

  // Configuration from the case
  logic [31:0] control_value;
  logic [31:0] interval_value;

  task automatic configure();
    control_value = {25'h0, case_config[0][2:0], 2'b00, case_config[1][1:0]};
    interval_value = case_config[2] & INTERVAL_MASK;
    register_write(ADDRESS_CONTROL, control_value);
    register_write(ADDRESS_INTERVAL, interval_value);
    register_expect(ADDRESS_CONTROL, control_value, "configured control");
    register_expect(ADDRESS_INTERVAL, interval_value, "configured interval");
  endtask

  // Traffic
  int progress_mark = 0;
  int write_settle = 0;
  int write_lowest = 0;
  int write_highest = 0;

  // Give up waiting when nothing moves at either port for a while
  int last_activity = 0;
  int last_change = 0;

  function automatic logic moving();
    int activity;
    activity = beats_accepted + decisions_checked + intervals_checked;
    if (activity != last_activity) begin
      last_activity = activity;
      last_change = cycle;
    end
    return cycle - last_change < QUIET_CYCLES;
  endfunction

  function automatic void progress();
    if (decisions_checked >= progress_mark) begin
      note($sformatf("%0d of %0d beats in, %0d decision beats checked, %0d intervals checked",
                     beats_accepted, input_total, decisions_checked, intervals_checked));
      progress_mark = decisions_checked + 8 * DECISION_BEATS;
    end
  endfunction

  task automatic start_traffic(input int starve, input int withdraw, input int stall);
    source_next = 0;
    source_stop = 0;
    source_starve = starve;
    source_withdraw = withdraw;
    sink_stall = stall;
    decisions_checked = 0;
    intervals_seen = 0;
    intervals_checked = 0;
    progress_mark = 0;
    monitor_on = 1'b1;
    last_change = cycle;
  endtask

  // Let the input run up to a line, polling counters meanwhile
  task automatic run_input_to(input int line);
    source_stop = line;
    while (beats_accepted < line && moving()) begin
      if (polling) begin
        poll_counters();
      end else begin
        @(posedge clk);
      end
      progress();
    end
    check(beats_accepted == line, $sformatf("input stuck at beat %0d of %0d", beats_accepted, line));
  endtask

  // Send the input up to a line, with the case's CONTROL writes on the way
  task automatic feed_input(input int line);
    int write_line;
    logic [31:0] write_value;
    for (int write = 0; write < write_total; write++) begin
      write_line = int'(case_config[8 + 2 * write]);
      write_value = case_config[9 + 2 * write];
      if (write_line >= beats_accepted && write_line < line) begin
        run_input_to(write_line);
        wait_cycles(write_settle);

        // Steps that started before the request lie behind positions already seen leaving
        write_lowest = (decisions_checked + DECISION_BEATS - 1) / DECISION_BEATS + WINDOW_LAG - 1;
        register_write(ADDRESS_CONTROL, write_value);
        write_highest = positions_received;
        control_value = write_value;
      end
    end
    run_input_to(line);
  endtask

  // Wait for every decision and interval of a set, then check that nothing more comes
  task automatic finish_traffic(input int set);
    while ((decisions_checked < beats_expected[set] || intervals_checked < intervals_expected[set]) && moving()) begin
      poll_counters();
      progress();
    end
    check(decisions_checked >= beats_expected[set],
          $sformatf("%0d decision beats seen, %0d expected", decisions_checked, beats_expected[set]));
    check(intervals_checked >= intervals_expected[set],
          $sformatf("%0d intervals read, %0d expected", intervals_checked, intervals_expected[set]));

    // Drain
    wait_cycles(DRAIN_CYCLES);
    poll_counters();
    check(decisions_checked == beats_expected[set],
          $sformatf("%0d decision beats after the drain, %0d expected", decisions_checked, beats_expected[set]));
    check(intervals_seen == intervals_expected[set],
          $sformatf("interval number %0d after the drain, %0d expected", intervals_seen, intervals_expected[set]));
    register_expect(ADDRESS_STATUS, {31'h0, beats_expected[set] > 0}, "status after the traffic");
    note($sformatf("%0d decision beats and %0d intervals checked, input starved %0d cycles, dec_ready low %0d cycles at random",
                   decisions_checked, intervals_checked, starved_cycles, refused_cycles));
  endtask

  task automatic run_case(input string name, input int starve, input int withdraw, input int stall);
    load_case(name);
    configure();
    pause_for_counters = 1'b1;
    start_traffic(starve, withdraw, stall);
    feed_input(input_total);
    finish_traffic(SET_MAIN);
  endtask

  // Start the next case from a core reset, which drops the held last beat of the one before
  task automatic restart_core();
    source_stop = 0;
    core_reset_assert();
    wait_cycles(CORE_RESET_CYCLES);
    core_reset_release();
    wait_cycles(CORE_RESET_LATENCY + 2);
    beats_accepted = 0;
    positions_received = 0;
    count_from_position = 0;
    dec_last_count = 0;
    flagged_count = 0;
    last_position_cycle = 0;
  endtask

  // Split a comma-separated list of names
  typedef string name_list [$];

  function automatic name_list split_names(input string names);
    name_list parts;
    int       start;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        parts.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    end
    return parts;
  endfunction

  // Run the cases of a comma-separated list in turn
  task automatic run_case_list(input string names);
    name_list cases;
    cases = split_names(names);
    foreach (cases[index]) begin
      if (index > 0) restart_core();
      run_case(cases[index], 0, 0, 0);
    end
  endtask

  // Sustained workload
  //
  // Reading a snapshot with its number before and after takes eight transfers of up to 12 reg_clk
  // cycles, after up to one polling transfer, so at full rate an interval must outlast that read.
  task automatic run_workload();
    realtime interval_time;
    realtime read_time;
    load_case("workload");
    interval_time = real'(case_config[2]) * STEP_CYCLES_LIMIT * period_ns * 1ns;
    read_time = 9 * 12 * 2 * REG_CLOCK_HALF;
    check(interval_time > read_time,
          $sformatf("the case's interval of %0d positions lasts %0.0f ns at full rate, less than the %0.0f ns that reading one snapshot takes, so not every interval can be read",
                    case_config[2], interval_time / 1ns, read_time / 1ns));
    configure();
    pause_for_counters = 1'b0;
    start_traffic(0, 0, 0);
    feed_input(input_total);
    finish_traffic(SET_MAIN);

    // Report the window step from the decision port
    note($sformatf("longest dec_last spacing %0d cycles, longest position spacing at the input %0d cycles",
                   step_spacing, position_spacing));
    check(dec_last_count >= 2, "fewer than two positions decoded, no step figure");
    $display("FIGURE step_cycles %0d", step_spacing);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE steady_from_ns %0d", int'(first_dec_last_time / 1ns));
    $display("FIGURE steady_to_ns %0d", int'(last_dec_last_time / 1ns));
    check(step_spacing <= STEP_CYCLES_LIMIT, $sformatf("window step of %0d cycles, above %0d", step_spacing, STEP_CYCLES_LIMIT));
  endtask

  // Core reset in mid-position and in mid-stream
  task automatic run_reset_core();
    int          reset_position;
    int          reset_line;
    int          wait_end;
    logic [31:0] result;
    load_case("reset");
    reset_position = case_value(0);
    reset_line = case_value(1);
    beats_expected[SET_AFTER_RESET] = case_value(2);
    intervals_expected[SET_AFTER_RESET] = case_value(3);
    $readmemh(case_file("expected_after_reset.hex"), after_reset_beats);
    $readmemh(case_file("counters_after_reset.hex"), after_reset_counters);
    configure();
    pause_for_counters = 1'b1;

    // Stop the decision stream in the middle of the last position that can leave
    start_traffic(0, 0, 30);
    sink_stop_at = (reset_position - WINDOW_LAG) * DECISION_BEATS + 5;
    feed_input(reset_line);
    wait_end = cycle + 5000;
    while (!(decisions_checked == sink_stop_at && dec_valid === 1'b1) && cycle < wait_end) @(posedge clk);
    wait_cycles(3);
    check(dec_valid === 1'b1 && decisions_checked == sink_stop_at,
          $sformatf("no decision stream in progress at the reset (%0d beats out)", decisions_checked));
    note($sformatf("core reset at input beat %0d of position %0d, decision beat %0d",
                   reset_line - position_starts[reset_position], reset_position, decisions_checked));

    // Reset with the rest of the position on offer
    core_reset_assert();
    source_stop = position_starts[reset_position + 1];
    wait_cycles(CORE_RESET_LATENCY + 1);
    decision_set = SET_AFTER_RESET;
    counter_set = SET_AFTER_RESET;
    decisions_checked = 0;
    intervals_seen = 0;
    intervals_checked = 0;
    progress_mark = 0;
    dec_last_count = 0;
    sink_stop_at = -1;
    count_from_position = reset_position + 1;
    positions_received = 0;
    wait_cycles(CORE_RESET_CYCLES);
    core_reset_release();

    // Access the register port in its first cycle after the reset
    register_read(ADDRESS_INTERVAL, result);
    check(result === INTERVAL_RESET, $sformatf("interval reads %h in the first access after the core reset", result));
    register_expect(ADDRESS_CONTROL, CONTROL_RESET, "control after the core reset");
    register_expect(ADDRESS_SNAP_INTERVAL, 32'h0, "snapshot interval after the core reset");
    register_expect(ADDRESS_STATUS, 32'h0, "status after the core reset");
    register_expect(ADDRESS_MASK_REVISION, MASK_REVISION_VALUE, "mask revision after the core reset");

    // Configure again before the next position
    configure();
    run_input_to(input_total);
    finish_traffic(SET_AFTER_RESET);

    // Read the mask revision in the first access after a minimal core reset
    core_reset_assert();
    wait_cycles(CORE_RESET_LATENCY);
    core_reset_release();
    register_read(ADDRESS_MASK_REVISION, result);
    check(result === MASK_REVISION_VALUE,
          $sformatf("mask revision reads %h in the first access after the core reset, expected %h", result,
                    MASK_REVISION_VALUE));
    note($sformatf("mask revision %h read after both core resets", result));
  endtask

  // Register domain reset in mid-traffic
  task automatic run_reset_register();
    logic [31:0] result;
    load_case("noisy");
    configure();
    pause_for_counters = 1'b1;
    start_traffic(0, 0, 0);

    // Idle port
    run_input_to(input_total / 4);
    note("register reset with the port idle");
    register_reset_pulse(1'b0);
    register_read(ADDRESS_CONTROL, result);
    check(result === control_value, $sformatf("control reads %h in the first access after the register reset", result));
    register_expect(ADDRESS_INTERVAL, interval_value, "interval after the register reset");

    // Read the mask revision first after another reset
    note("register reset with the port idle, mask revision read first");
    register_reset_pulse(1'b0);
    register_read(ADDRESS_MASK_REVISION, result);
    check(result === MASK_REVISION_VALUE,
          $sformatf("mask revision reads %h in the first access after the register reset, expected %h", result,
                    MASK_REVISION_VALUE));

    // A read pending, kept through the reset and served again
    run_input_to(input_total / 2);
    note("register reset with a read pending, reg_req held");
    register_start(1'b0, ADDRESS_ID, 32'h0);
    register_reset_pulse(1'b1);
    register_finish(result);
    check(result === ID_VALUE, $sformatf("ID reads %h, read pending over the register reset", result));

    // A write pending, withdrawn in the reset
    run_input_to(3 * input_total / 4);
    note("register reset with a write pending, reg_req lowered");
    register_start(1'b1, ADDRESS_CONTROL, control_value);
    register_reset_pulse(1'b0);
    register_write(ADDRESS_INTERVAL, interval_value);
    register_expect(ADDRESS_CONTROL, control_value, "control after the register reset");

    // A request raised during the reset
    note("request raised during the register reset");
    register_reset_assert();
    repeat (2) @(posedge reg_clk);
    register_drive(1'b1, 1'b0, ADDRESS_INTERVAL, 32'h0);
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    register_reset_release();
    register_finish(result);
    check(result === interval_value, $sformatf("interval reads %h, read raised during the register reset", result));
    run_input_to(input_total);
    finish_traffic(SET_MAIN);
  endtask

  // Offset written during traffic
  task automatic run_config();
    int          new_shift;
    int          new_offset;
    int          last_candidate;
    load_case("config");
    new_shift = case_value(0);
    new_offset = case_value(1);
    candidate_first = case_value(2);
    last_candidate = case_value(3);
    candidate_total = last_candidate - candidate_first + 1;
    if (candidate_total > CANDIDATES) candidate_total = CANDIDATES;
    for (int set = 0; set < candidate_total; set++) begin
      for (int index = 0; index < DECISION_DEPTH; index++) candidate_beats[set * DECISION_DEPTH + index] = '1;
      $readmemh(case_file($sformatf("expected_offset_from_%0d.hex", candidate_first + set)), candidate_beats,
                set * DECISION_DEPTH);
      $readmemh(case_file($sformatf("counters_offset_from_%0d.hex", candidate_first + set)), candidate_counters,
                set * COUNTER_DEPTH);
      candidate_beat_counts[set] = 0;
      while (candidate_beat_counts[set] < DECISION_DEPTH &&
             candidate_beats[set * DECISION_DEPTH + candidate_beat_counts[set]][67:66] == 2'b00) begin
        candidate_beat_counts[set] = candidate_beat_counts[set] + 1;
      end
    end
    beats_expected[SET_CANDIDATES] = beats_expected[SET_MAIN];
    intervals_expected[SET_CANDIDATES] = intervals_expected[SET_MAIN];
    configure();
    pause_for_counters = 1'b1;
    candidate_alive = '1;
    decision_set = SET_CANDIDATES;
    counter_set = SET_CANDIDATES;
    start_traffic(0, 0, 0);
    feed_input(int'(case_config[8]) + 1);

    // Keep the candidates that the ports allow
    note($sformatf("shift %0d and offset %0d written: the ports place the offset's first step between %0d and %0d",
                   new_shift, new_offset, write_lowest, write_highest));
    for (int set = 0; set < candidate_total; set++) begin
      if (candidate_first + set < write_lowest || candidate_first + set > write_highest) begin
        if (candidate_alive[set]) note($sformatf("the ports rule out the offset from step %0d", candidate_first + set));
        candidate_alive[set] = 1'b0;
      end
    end
    check(candidate_alive != '0, "no candidate set lies where the ports place the offset change");
    run_input_to(input_total);
    finish_traffic(SET_CANDIDATES);
    for (int set = 0; set < candidate_total; set++) begin
      if (candidate_alive[set]) note($sformatf("output matches the offset from step %0d", candidate_first + set));
    end
    check(candidate_alive != '0, "output matches no candidate set");
  endtask

  // Offset placed exactly: every step of the complete positions has started before the write
  task automatic run_config_exact();
    int excursion;
    load_case("config");
    configure();
    pause_for_counters = 1'b1;
    write_settle = 400;
    start_traffic(0, 0, 0);
    excursion = position_starts[position_total - 8];
    feed_input(excursion + 10);

    // Change the shift and back within one position, which must keep its first beat's shift
    register_write(ADDRESS_CONTROL, {25'h0, 3'd7, 2'b00, control_value[1:0]});
    run_input_to(excursion + 24);
    register_write(ADDRESS_CONTROL, control_value);
    note($sformatf("shift 7 in force for beats 10 to 23 of position %0d", position_total - 8));
    run_input_to(input_total);
    finish_traffic(SET_MAIN);
  endtask

  // Wait until a number of decision beats has been checked
  task automatic wait_decisions(input int count);
    while (decisions_checked < count && moving()) @(posedge clk);
    check(decisions_checked >= count, $sformatf("%0d decision beats seen, waiting for %0d", decisions_checked, count));
  endtask

  // Status bit, an interval of 65,536 and an interval shortened below its count
  task automatic run_interval();
    int flagged_before;
    load_case("workload");
    configure();
    interval_value = 32'h0;
    register_write(ADDRESS_INTERVAL, interval_value);
    polling = 1'b0;
    start_traffic(0, 0, 0);

    // Nothing retires before position 5 is in
    run_input_to(position_starts[5]);
    wait_cycles(1500);
    check(decisions_checked == 0, "decisions left before five more positions came in");
    register_expect(ADDRESS_STATUS, 32'h0, "status before the first retire");

    // Position 0 leaves without its last beat, which waits for position 1's retire and so for position 6
    run_input_to(position_starts[6]);
    wait_decisions(DECISION_BEATS - 1);
    wait_cycles(1500);
    check(decisions_checked == DECISION_BEATS - 1,
          $sformatf("%0d decision beats left with positions 0 to 5 in, %0d expected", decisions_checked,
                    DECISION_BEATS - 1));
    register_expect(ADDRESS_STATUS, 32'h1, "status after the first retire");
    note("last beat of position 0 held until position 6 comes in");

    // Seven positions leave into a running interval of 65,536
    run_input_to(position_starts[13]);
    wait_decisions(7 * DECISION_BEATS);
    register_expect(ADDRESS_SNAP_INTERVAL, 32'h0, "snapshot interval with INTERVAL 0");
    note($sformatf("seven positions retired with INTERVAL 0, %0d flagged", flagged_count));

    // Shortened below its count, the interval ends with the next position whose flag is decided
    register_write(ADDRESS_INTERVAL, 32'h3);
    run_input_to(position_starts[14]);
    wait_decisions(8 * DECISION_BEATS);
    register_expect(ADDRESS_SNAP_INTERVAL, 32'h1, "snapshot interval after INTERVAL fell below the count");
    register_expect(ADDRESS_SNAP_POSITIONS, 32'h8, "positions of the shortened interval");
    register_expect(ADDRESS_SNAP_UNCORRECTED, 32'(flagged_count), "uncorrected positions of the shortened interval");
    register_expect(ADDRESS_SNAP_FRAMING_ERRORS, 32'h0, "framing errors of the shortened interval");

    // The next interval takes three positions
    flagged_before = flagged_count;
    run_input_to(position_starts[17]);
    wait_decisions(11 * DECISION_BEATS);
    register_expect(ADDRESS_SNAP_INTERVAL, 32'h2, "snapshot interval after three more positions");
    register_expect(ADDRESS_SNAP_POSITIONS, 32'h3, "positions of an interval of 3");
    register_expect(ADDRESS_SNAP_UNCORRECTED, 32'(flagged_count - flagged_before), "uncorrected positions of an interval of 3");
    note("interval rules checked");
  endtask

  // Register map
  task automatic run_register_map();
    logic [7:0] unmapped [0:25];
    unmapped = '{8'h05, 8'h06, 8'h08, 8'h0C, 8'h0F, 8'h17, 8'h18, 8'h1F, 8'h28, 8'h2F,
                 8'h30, 8'h37, 8'h40, 8'h41, 8'h44, 8'h60, 8'h7F, 8'h80, 8'h81, 8'h82,
                 8'h84, 8'h90, 8'hA0, 8'hC1, 8'hF0, 8'hFF};

    // Reset values
    register_expect(ADDRESS_ID, ID_VALUE, "ID");
    register_expect(ADDRESS_CONTROL, CONTROL_RESET, "control reset value");
    register_expect(ADDRESS_INTERVAL, INTERVAL_RESET, "interval reset value");
    register_expect(ADDRESS_STATUS, 32'h0, "status reset value");
    register_expect(ADDRESS_MASK_REVISION, MASK_REVISION_VALUE, "mask revision");
    for (int index = 0; index <= SNAP_COUNTERS; index++) begin
      register_expect(ADDRESS_SNAP_INTERVAL + 8'(index), 32'h0, "snapshot reset value");
    end
    for (int index = 0; index <= SNAP_COUNTERS + 1; index++) begin
      register_expect(ADDRESS_HOLD_INTERVAL + 8'(index), 32'h0, "read copy reset value");
    end
    note("reset values checked");

    // Read-write fields
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CONTROL, CONTROL_MASK, "control written with ones");
    register_write(ADDRESS_CONTROL, 32'h0000_0000);
    register_expect(ADDRESS_CONTROL, 32'h0, "control written with zeros");
    register_write(ADDRESS_CONTROL, 32'hA5A5_A5A6);
    register_expect(ADDRESS_CONTROL, 32'hA5A5_A5A6 & CONTROL_MASK, "control written with a pattern");
    register_write(ADDRESS_INTERVAL, 32'hFFFF_FFFF);
    register_expect(ADDRESS_INTERVAL, INTERVAL_MASK, "interval written with ones");
    register_write(ADDRESS_INTERVAL, 32'h0000_0000);
    register_expect(ADDRESS_INTERVAL, 32'h0, "interval written with zeros");
    register_write(ADDRESS_INTERVAL, 32'h5A5A_1234);
    register_expect(ADDRESS_INTERVAL, 32'h0000_1234, "interval written with a pattern");
    note("read-write fields checked");

    // Read-only registers ignore writes
    register_write(ADDRESS_ID, ~ID_VALUE);
    register_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0, "status after a write");
    register_write(ADDRESS_MASK_REVISION, ~MASK_REVISION_VALUE);
    register_expect(ADDRESS_MASK_REVISION, MASK_REVISION_VALUE, "mask revision after a write");
    for (int index = 0; index <= SNAP_COUNTERS; index++) begin
      register_write(ADDRESS_SNAP_INTERVAL + 8'(index), 32'hFFFF_FFFF);
      register_expect(ADDRESS_SNAP_INTERVAL + 8'(index), 32'h0, "snapshot after a write");
    end
    for (int index = 0; index <= SNAP_COUNTERS + 1; index++) begin
      register_write(ADDRESS_HOLD_INTERVAL + 8'(index), 32'hFFFF_FFFF);
      register_expect(ADDRESS_HOLD_INTERVAL + 8'(index), 32'h0, "read copy after a write");
    end
    note("read-only registers checked");

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[index]) begin
      register_write(unmapped[index], 32'hFFFF_FFFF);
      register_expect(unmapped[index], 32'h0, "unmapped address");
    end
    register_expect(ADDRESS_CONTROL, 32'hA5A5_A5A6 & CONTROL_MASK, "control after unmapped writes");
    register_expect(ADDRESS_INTERVAL, 32'h0000_1234, "interval after unmapped writes");
    note("unmapped addresses checked");
  endtask

  // Register port across resets
  task automatic run_register_resets();
    logic [31:0] result;
    int          edges;
    logic        lowered_in_reset;

    // Register reset alone keeps the configuration
    register_reset_pulse(1'b0);
    register_expect(ADDRESS_CONTROL, 32'hA5A5_A5A6 & CONTROL_MASK, "control after a register reset");
    register_expect(ADDRESS_INTERVAL, 32'h0000_1234, "interval after a register reset");

    // A write raised during a register reset is served after it
    register_reset_assert();
    repeat (2) @(posedge reg_clk);
    register_drive(1'b1, 1'b1, ADDRESS_INTERVAL, 32'h0000_0042);
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    register_reset_release();
    register_finish(result);
    register_expect(ADDRESS_INTERVAL, 32'h0000_0042, "interval written by a request raised during a register reset");
    note("register resets checked");

    // A request raised during the core reset waits for its end
    core_reset_assert();
    wait_cycles(CORE_RESET_LATENCY + 1);
    register_start(1'b0, ADDRESS_CONTROL, 32'h0);
    repeat (6) @(posedge reg_clk);
    check(reg_ack === 1'b0, "reg_ack during the core reset");
    core_reset_release();
    edges = 0;
    while (reg_ack !== 1'b1 && edges < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      edges = edges + 1;
    end
    check(edges <= 6, $sformatf("reg_ack came %0d reg_clk edges after the core reset ended", edges));
    register_finish(result);
    check(result === CONTROL_RESET, $sformatf("control reads %h, read raised during the core reset", result));
    register_expect(ADDRESS_INTERVAL, INTERVAL_RESET, "interval after the core reset");

    // Access in the first reg_clk cycle after a minimal core reset
    register_write(ADDRESS_INTERVAL, 32'h0000_0077);
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    register_read(ADDRESS_INTERVAL, result);
    check(result === INTERVAL_RESET, $sformatf("interval reads %h in the first access after the core reset", result));

    // Core reset shortly after a write request
    register_start(1'b1, ADDRESS_INTERVAL, 32'h0000_0055);
    repeat (2) @(posedge reg_clk);
    core_reset_assert();
    fork
      register_finish(result);
      begin
        wait_cycles(CORE_RESET_CYCLES);
        core_reset_release();
      end
    join
    lowered_in_reset = request_lowered < core_released;
    register_read(ADDRESS_INTERVAL, result);
    if (lowered_in_reset) begin
      check(result === INTERVAL_RESET, $sformatf("interval reads %h, write acknowledged in the core reset", result));
    end else begin
      check(result === 32'h0000_0055, $sformatf("interval reads %h, write pending over the core reset", result));
    end
    note($sformatf("the write met by a core reset was acknowledged %s it ended", lowered_in_reset ? "before" : "after"));

    // Core reset while reg_ack is high and the requester is slow to lower reg_req
    register_start(1'b0, ADDRESS_ID, 32'h0);
    edges = 0;
    while (reg_ack !== 1'b1 && edges < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      edges = edges + 1;
    end
    core_reset_assert();
    wait_cycles(CORE_RESET_CYCLES);
    core_reset_release();
    repeat (3) @(posedge reg_clk);
    check(reg_ack === 1'b1 && reg_rdata === ID_VALUE, "reg_ack or reg_rdata changed over a core reset with reg_req high");
    register_finish(result);
    check(result === ID_VALUE, $sformatf("ID reads %h over a core reset", result));
    note("core resets checked");
  endtask

  task automatic run_registers();
    run_register_map();
    run_register_resets();
  endtask

  // Read copy of the snapshot
  //
  // The bench keeps its own picture of the read copy: the number that the last HOLD_INTERVAL
  // read returned, or 0 after a core reset. Every read of 0x21 to 0x27 is held to the model's
  // record of that interval.
  localparam int HOLD_TRIES = 8;

  logic [15:0] copy_number = '0;
  int          positions_counted = 0;

  // Tally of the sets
  int hold_sets = 0;
  int hold_coherent = 0;
  int hold_completed = 0;
  int hold_retried = 0;
  int live_sets = 0;
  int live_mixed = 0;

  // Count the positions whose last beat left since the core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      positions_counted <= 0;
    end else if (dec_valid === 1'b1 && dec_ready === 1'b1 && dec_last === 1'b1) begin
      positions_counted <= positions_counted + 1;
    end
  end

  function automatic int interval_length();
    return interval_value[15:0] == 16'h0 ? 65536 : int'(interval_value[15:0]);
  endfunction

  // Model record of an interval: its number, then the six counters
  function automatic logic [31:0] interval_record(input int number, input int index);
    if (number == 0) return 32'h0;
    if (number > intervals_expected[SET_MAIN]) return 'x;
    return expected_counters[(number - 1) * RECORD_LINES + index];
  endfunction

  // Port shared by the readers
  logic port_taken = 1'b0;

  task automatic port_acquire();
    while (port_taken) @(posedge reg_clk);
    port_taken = 1'b1;
  endtask

  task automatic port_release();
    port_taken = 1'b0;
  endtask

  // Check a snapshot or read copy value against the positions seen leaving and the bench's copy
  //
  // A position is counted when its last beat is formed, before that beat leaves, so the positions
  // seen before the request bound the interval number from below. With dec_ready high a formed last
  // beat leaves within a few cycles, well before the acknowledge crosses back.
  task automatic snapshot_check(input logic [7:0] address, input int counted_before, input logic [31:0] result);
    int low;
    int high;
    int index;
    low = counted_before / interval_length();
    high = (positions_counted + 1) / interval_length();
    index = int'(address[2:0]);

    // Interval numbers
    if (address == ADDRESS_SNAP_INTERVAL || address == ADDRESS_HOLD_INTERVAL) begin
      check(result[31:16] === 16'h0 && int'(result[15:0]) >= low && int'(result[15:0]) <= high,
            $sformatf("address %h reads %h, expected an interval number from %0d to %0d (%0d to %0d positions counted)",
                      address, result, low, high, counted_before, positions_counted + 1));
    end

    // Read copy
    if (address == ADDRESS_HOLD_INTERVAL) begin
      copy_number = result[15:0];
    end else if (address == ADDRESS_HOLD_CHECK) begin
      check(result === {16'h0, copy_number},
            $sformatf("HOLD_CHECK reads %h, the read copy holds interval %0d", result, copy_number));
    end else if (address > ADDRESS_HOLD_INTERVAL && address < ADDRESS_HOLD_CHECK) begin
      check(result === interval_record(int'(copy_number), index),
            $sformatf("address %h reads %0d, the read copy of interval %0d holds %0d", address, result,
                      copy_number, interval_record(int'(copy_number), index)));
    end
  endtask

  task automatic snapshot_read(input logic [7:0] address, output logic [31:0] result);
    int counted_before;
    counted_before = positions_counted;
    register_read(address, result);
    snapshot_check(address, counted_before, result);
  endtask

  // Read as one of the readers that share the port
  task automatic shared_read(input logic [7:0] address, output logic [31:0] result);
    port_acquire();
    snapshot_read(address, result);
    port_release();
  endtask

  // Wait a number of reg_clk cycles, none when zero
  task automatic reader_gap(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Take one set: HOLD_INTERVAL, the six counters in a random order, HOLD_CHECK
  task automatic take_hold_set(input string reader, input int gap_limit, output logic coherent,
                               output logic [15:0] number);
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] values [1:SNAP_COUNTERS];
    int          order [0:SNAP_COUNTERS-1];
    int          swap;
    int          other;

    // Shuffle the counter reads
    for (int index = 0; index < SNAP_COUNTERS; index++) order[index] = index + 1;
    for (int index = SNAP_COUNTERS - 1; index > 0; index--) begin
      other = $urandom_range(index, 0);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    // Read the set
    shared_read(ADDRESS_HOLD_INTERVAL, first);
    reader_gap($urandom_range(gap_limit, 0));
    for (int index = 0; index < SNAP_COUNTERS; index++) begin
      shared_read(ADDRESS_HOLD_INTERVAL + 8'(order[index]), values[order[index]]);
      reader_gap($urandom_range(gap_limit, 0));
    end
    shared_read(ADDRESS_HOLD_CHECK, last);
    number = first[15:0];
    coherent = last === first;
    hold_sets = hold_sets + 1;

    // Judge it as a reader would
    if (coherent) begin
      for (int index = 1; index <= SNAP_COUNTERS; index++) begin
        check(values[index] === interval_record(int'(number), index),
              $sformatf("%s: coherent set of interval %0d, address %h reads %0d, model %0d", reader, number,
                        ADDRESS_HOLD_INTERVAL + 8'(index), values[index], interval_record(int'(number), index)));
      end
      hold_coherent = hold_coherent + 1;
      if (number != 0) hold_completed = hold_completed + 1;
    end else begin
      hold_retried = hold_retried + 1;
      note($sformatf("%s: set changed from interval %0d to %0d, read again", reader, first, last));
    end
  endtask

  // Take a set of the live snapshot between two reads of its number
  task automatic take_live_set();
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] values [1:SNAP_COUNTERS];
    logic        found;
    logic        whole;

    snapshot_read(ADDRESS_SNAP_INTERVAL, first);
    for (int index = 1; index <= SNAP_COUNTERS; index++) begin
      snapshot_read(ADDRESS_SNAP_INTERVAL + 8'(index), values[index]);
    end
    snapshot_read(ADDRESS_SNAP_INTERVAL, last);
    check(last >= first, $sformatf("SNAP_INTERVAL went back from %0d to %0d", first, last));

    // Each read shows one interval of those that ended during the set
    for (int index = 1; index <= SNAP_COUNTERS; index++) begin
      found = 1'b0;
      for (int number = int'(first); number <= int'(last); number++) begin
        if (values[index] === interval_record(number, index)) found = 1'b1;
      end
      check(found, $sformatf("address %h reads %0d, which no interval from %0d to %0d holds",
                             ADDRESS_SNAP_INTERVAL + 8'(index), values[index], first, last));
    end

    // A set that no single interval holds mixes intervals
    whole = 1'b0;
    for (int number = int'(first); number <= int'(last); number++) begin
      found = 1'b1;
      for (int index = 1; index <= SNAP_COUNTERS; index++) begin
        if (values[index] !== interval_record(number, index)) found = 1'b0;
      end
      if (found) whole = 1'b1;
    end
    live_sets = live_sets + 1;
    if (!whole) begin
      live_mixed = live_mixed + 1;
      note($sformatf("live set read during intervals %0d to %0d mixes them", first, last));
    end
  endtask

  // Clear the bench's picture of the read copy, as a core reset does
  task automatic copy_cleared();
    copy_number = '0;
  endtask

  // Start the case at full rate: dec_ready high and the input never starved
  task automatic start_hold_case(input string name);
    hold_sets = 0;
    hold_coherent = 0;
    hold_completed = 0;
    hold_retried = 0;
    live_sets = 0;
    live_mixed = 0;
    copy_cleared();
    load_case(name);
    configure();
    polling = 1'b0;
    pause_for_counters = 1'b0;
    start_traffic(0, 0, 0);
    source_stop = input_total;
  endtask

  // Take sets while the positions stream, with a live set after every second one
  task automatic stream_sets();
    logic        coherent;
    logic [15:0] number;
    int          taken;
    taken = 0;
    while (decisions_checked < beats_expected[SET_MAIN] && moving()) begin
      take_hold_set("reader", 0, coherent, number);
      taken = taken + 1;
      if (taken % 2 == 0) take_live_set();
      progress();
    end
  endtask

  // Drain, then hold the last interval, the decisions and the rate to the case
  task automatic finish_hold_case();
    logic        coherent;
    logic [15:0] number;
    check(decisions_checked >= beats_expected[SET_MAIN],
          $sformatf("%0d decision beats seen, %0d expected", decisions_checked, beats_expected[SET_MAIN]));
    wait_cycles(DRAIN_CYCLES);
    check(decisions_checked == beats_expected[SET_MAIN],
          $sformatf("%0d decision beats after the drain, %0d expected", decisions_checked, beats_expected[SET_MAIN]));
    take_hold_set("reader", 0, coherent, number);
    check(coherent && number == 16'(intervals_expected[SET_MAIN]),
          $sformatf("last set reads interval %0d, %0d expected", number, intervals_expected[SET_MAIN]));
    check(step_spacing <= STEP_CYCLES_LIMIT,
          $sformatf("window step of %0d cycles, above %0d", step_spacing, STEP_CYCLES_LIMIT));
    note($sformatf("%0d decision beats checked, longest dec_last spacing %0d cycles, input starved %0d cycles, dec_ready low %0d cycles",
                   decisions_checked, step_spacing, starved_cycles, refused_cycles));
    note($sformatf("%0d sets taken: %0d coherent, %0d of them of a completed interval, %0d read again; %0d live sets, %0d mixed",
                   hold_sets, hold_coherent, hold_completed, hold_retried, live_sets, live_mixed));
  endtask

  // Sets under sustained traffic, one reader
  task automatic run_hold_sets(input string name);
    start_hold_case(name);
    stream_sets();
    finish_hold_case();
    check(starved_cycles == 0 && refused_cycles == 0, "the traffic was not at full rate");
    check(hold_retried == 0, $sformatf("%0d sets changed with one reader and no core reset", hold_retried));
    check(hold_completed >= 3, $sformatf("only %0d coherent sets of a completed interval", hold_completed));
    if (interval_length() == 1) begin
      check(live_mixed > 0, "no live set mixed intervals at INTERVAL 1");
    end
  endtask

  // Sets on each case of a comma-separated list, with a core reset between cases
  task automatic run_hold_sets_list(input string names);
    name_list cases;
    cases = split_names(names);
    foreach (cases[index]) begin
      if (index > 0) restart_test();
      run_hold_sets(cases[index]);
    end
  endtask

  // Input line after a number of complete positions, cut ones left out
  function automatic int complete_positions_end(input int count);
    int complete;
    complete = 0;
    for (int line = 0; line < input_total; line++) begin
      if (beat_ends_position[line]) complete = complete + 1;
      if (complete == count) return line + 1;
    end
    return input_total;
  endfunction

  // Stop the input and the monitor for a core reset in mid-traffic
  task automatic stop_for_core_reset();
    source_stop = 0;
    source_withdraw = 100;
    monitor_on = 1'b0;
    core_reset_assert();
    copy_cleared();
  endtask

  // Send the case again from its first beat after a core reset
  task automatic replay_case();
    source_next = 0;
    source_withdraw = 0;
    beats_accepted = 0;
    positions_received = 0;
    count_from_position = 0;
    dec_last_count = 0;
    flagged_count = 0;
    last_position_cycle = 0;
    step_spacing = 0;
    configure();
    start_traffic(0, 0, 0);
    source_stop = input_total;
  endtask

  // Core reset and register-port reset, each alone in mid-set
  task automatic run_hold_resets(input string name);
    logic        coherent;
    logic [15:0] number;
    logic [31:0] result;
    logic [31:0] discard;
    int          counted_before;
    int          wait_end;
    start_hold_case(name);

    // Hold the input with seven complete positions in, so that interval 1 alone has ended
    source_stop = complete_positions_end(7);
    wait_end = cycle + 5000;
    while (positions_counted < 1 && cycle < wait_end) @(posedge clk);
    wait_cycles(300);
    check(positions_counted == 1, $sformatf("%0d positions counted with seven in", positions_counted));
    take_hold_set("reader", 0, coherent, number);
    check(coherent && number == 16'h1, $sformatf("set with one position counted reads interval %0d", number));
    note("interval 1 read from the copy, with its framing error");
    source_stop = input_total;
    wait_cycles(800);

    // Register reset in mid-set, with a counter read cut by it
    snapshot_read(ADDRESS_HOLD_INTERVAL, result);
    number = result[15:0];
    check(number != 16'h0, "no interval completed before the register reset");
    snapshot_read(ADDRESS_HOLD_INTERVAL + 8'h1, discard);
    snapshot_read(ADDRESS_HOLD_INTERVAL + 8'h2, discard);
    register_start(1'b0, ADDRESS_HOLD_INTERVAL + 8'h3, 32'h0);
    repeat (2) @(posedge reg_clk);
    note($sformatf("register reset after HOLD_INTERVAL read interval %0d", number));
    register_reset_pulse(1'b0);

    // Check the set in the first cycle after the register reset
    counted_before = positions_counted;
    register_drive(1'b1, 1'b0, ADDRESS_HOLD_CHECK, 32'h0);
    register_finish(result);
    snapshot_check(ADDRESS_HOLD_CHECK, counted_before, result);
    check(result === {16'h0, number}, $sformatf("HOLD_CHECK reads %h after a register reset, the set read %h", result, number));
    for (int index = 3; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
    note("register reset alone kept the read copy");

    // Register reset with HOLD_INTERVAL held through it, served in the first cycle after
    counted_before = positions_counted;
    register_start(1'b0, ADDRESS_HOLD_INTERVAL, 32'h0);
    repeat (2) @(posedge reg_clk);
    register_reset_pulse(1'b1);
    register_finish(result);
    snapshot_check(ADDRESS_HOLD_INTERVAL, counted_before, result);
    for (int index = 1; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
    snapshot_read(ADDRESS_HOLD_CHECK, discard);
    note($sformatf("HOLD_INTERVAL served again after a register reset read interval %0d", result[15:0]));

    // Core reset in mid-set
    snapshot_read(ADDRESS_HOLD_INTERVAL, result);
    number = result[15:0];
    check(number != 16'h0, "no interval completed before the core reset");
    snapshot_read(ADDRESS_HOLD_INTERVAL + 8'h1, discard);
    snapshot_read(ADDRESS_HOLD_INTERVAL + 8'h2, discard);
    note($sformatf("core reset after HOLD_INTERVAL read interval %0d", number));
    stop_for_core_reset();
    wait_cycles(CORE_RESET_CYCLES);
    core_reset_release();

    // Check the set in the first cycle after the core reset
    snapshot_read(ADDRESS_HOLD_CHECK, result);
    check(result === 32'h0, $sformatf("HOLD_CHECK reads %h in the first access after the core reset", result));
    if (result[15:0] != number) hold_retried = hold_retried + 1;
    for (int index = 3; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
    take_hold_set("reader", 0, coherent, number);
    check(coherent && number == 16'h0, $sformatf("set after the core reset reads interval %0d", number));
    note("core reset cleared the read copy");

    // Take a copy in the first cycle after a short core reset
    core_reset_assert();
    copy_cleared();
    wait_cycles(CORE_RESET_LATENCY);
    core_reset_release();
    snapshot_read(ADDRESS_HOLD_INTERVAL, result);
    check(result === 32'h0, $sformatf("HOLD_INTERVAL reads %h in the first access after the core reset", result));
    for (int index = 1; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
    snapshot_read(ADDRESS_HOLD_CHECK, discard);

    // Send the case again and take sets to its end
    note("case sent again after the core resets");
    replay_case();
    stream_sets();
    finish_hold_case();
    check(hold_retried == 1, $sformatf("%0d sets changed, only the one cut by the core reset should", hold_retried));
  endtask

  // Writes to the read copy's addresses, and reads of addresses one bit away from HOLD_INTERVAL, during traffic
  task automatic hold_writes();
    logic [31:0] result;
    logic [31:0] discard;
    logic [15:0] number;
    logic [7:0]  neighbours [0:4];
    neighbours = '{8'h28, 8'h30, 8'h00, 8'h60, 8'hA0};
    snapshot_read(ADDRESS_HOLD_INTERVAL, result);
    number = result[15:0];
    for (int index = 0; index <= SNAP_COUNTERS + 1; index++) begin
      register_write(ADDRESS_HOLD_INTERVAL + 8'(index), 32'hFFFF_FFFF);
    end
    foreach (neighbours[index]) begin
      register_expect(neighbours[index], neighbours[index] == ADDRESS_ID ? ID_VALUE : 32'h0, "address beside HOLD_INTERVAL");
    end
    snapshot_read(ADDRESS_SNAP_INTERVAL, result);
    check(result[15:0] != number, "no interval ended while the read copy was written");
    snapshot_read(ADDRESS_HOLD_CHECK, result);
    for (int index = 1; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
    note($sformatf("writes to 0x20 to 0x27 and reads beside them took no copy: HOLD_CHECK still reads interval %0d", result[15:0]));
  endtask

  // One reader taking sets until one is coherent
  task automatic hold_reader(input int reader, input int sets_wanted, input int first_gap);
    logic        coherent;
    logic [15:0] number;
    int          taken;
    int          tries;
    string       name;
    name = $sformatf("reader %0d", reader);
    taken = 0;
    tries = 0;
    reader_gap(first_gap);
    while (taken < sets_wanted && tries < HOLD_TRIES * sets_wanted) begin
      take_hold_set(name, 12, coherent, number);
      if (coherent) taken = taken + 1;
      tries = tries + 1;
    end
    check(taken == sets_wanted, $sformatf("%s: %0d coherent sets in %0d tries", name, taken, tries));
    note($sformatf("%s: %0d coherent sets in %0d tries", name, taken, tries));
  endtask

  // Two readers whose sets interleave through the port, and writes to the copy
  task automatic run_hold_readers(input string name);
    start_hold_case(name);
    wait_cycles(800);
    hold_writes();
    fork
      hold_reader(0, 3, 0);
      hold_reader(1, 3, 3);
    join
    while (decisions_checked < beats_expected[SET_MAIN] && moving()) @(posedge clk);
    finish_hold_case();
    check(hold_retried > 0, "no set of the two readers was seen to change");
  endtask

  // Watchdog
  localparam int WATCHDOG_CYCLES = 80000;

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // Summary
  task automatic finish_run();
    $display("ldpc_tb %s: %0d passed, %0d failed, %0d protocol errors", test_name, checks_passed, checks_failed,
             protocol_errors);
    if (checks_failed == 0 && protocol_errors == 0 && checks_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Start the next test of a list from a core reset, with the bench's settings as at the start
  task automatic restart_test();
    restart_core();
    decision_set = SET_MAIN;
    counter_set = SET_MAIN;
    sink_stop_at = -1;
    sink_hold = 1'b0;
    write_settle = 0;
    polling = 1'b1;
    pause_for_counters = 1'b0;
    starved_cycles = 0;
    refused_cycles = 0;
    step_spacing = 0;
  endtask

  // Run selection
  //
  // +test= may name several tests, separated by commas, which run in turn with a core reset
  // between them. +case= names the case, or the list of cases, of case and hold_sets.
  int    seed = 1;
  string chosen_case = "workload";

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "clean": run_case("clean", 0, 0, 0);
      "stalls": run_case("noisy", 30, 20, 40);
      "reset_core": run_reset_core();
      "reset_reg": run_reset_register();
      "misframe": run_case("misframe", 0, 0, 0);
      "config": run_config();
      "config_exact": run_config_exact();
      "registers": run_registers();
      "interval": run_interval();
      "case": run_case_list(chosen_case);
      "hold_sets": run_hold_sets_list(chosen_case);
      "hold_resets": run_hold_resets(chosen_case);
      "hold_readers": run_hold_readers(chosen_case);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    name_list tests;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("case=%s", chosen_case));
    void'($urandom(seed));
    source_random = 32'h9E37_79B9 ^ 32'(seed);
    sink_random = 32'h7F4A_7C15 ^ (32'(seed) << 7);
    note($sformatf("seed %0d", seed));

    // Refuse to run without the expected mask revision
    if (!MASK_REVISION_GIVEN) begin
      fail("LDPC_MASK_REVISION is not defined, so the bench has no mask revision to expect");
      finish_run();
    end
    check(MASK_REVISION_VALUE[31:9] == '0,
          $sformatf("LDPC_MASK_REVISION is %h, which sets bits above the outline bit", MASK_REVISION_VALUE));
    note($sformatf("mask revision %h expected", MASK_REVISION_VALUE));

    // Run each test of the list
    initial_reset();
    tests = split_names(test_name);
    foreach (tests[index]) begin
      if (index > 0) restart_test();
      run_test(tests[index]);
    end
    finish_run();
  end

endmodule
