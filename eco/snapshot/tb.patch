--- a/tb/ldpc_tb.sv
+++ b/tb/ldpc_tb.sv
@@ -195,7 +195,8 @@
   int candidate_total = 0;
   int candidate_beat_counts [0:CANDIDATES-1];
 
-  // Cases live in tests/cases unless +cases= names another folder
+  // Cases live in tests/cases, and those of the read copy in eco/snapshot/cases, unless +cases= names
+  // another folder
   string cases_folder = "tests/cases";
 
   function automatic string case_file(input string name);
@@ -1193,6 +1194,449 @@
     run_register_resets();
   endtask
 
+  // Read copy of the snapshot
+  //
+  // The bench keeps its own picture of the read copy: the number that the last HOLD_INTERVAL
+  // read returned, or 0 after a core reset. Every read of 0x21 to 0x27 is held to the model's
+  // record of that interval.
+  localparam logic [7:0] ADDRESS_HOLD_INTERVAL = 8'h20;
+  localparam logic [7:0] ADDRESS_HOLD_CHECK = 8'h27;
+  localparam int HOLD_TRIES = 8;
+
+  logic [15:0] copy_number = '0;
+  logic        copy_known = 1'b1;
+  int          positions_counted = 0;
+
+  // Tally of the sets
+  int hold_sets = 0;
+  int hold_coherent = 0;
+  int hold_completed = 0;
+  int hold_retried = 0;
+  int live_sets = 0;
+  int live_mixed = 0;
+
+  // Count the positions whose last beat left since the core reset
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      positions_counted <= 0;
+    end else if (dec_valid === 1'b1 && dec_ready === 1'b1 && dec_last === 1'b1) begin
+      positions_counted <= positions_counted + 1;
+    end
+  end
+
+  function automatic int interval_length();
+    return interval_value[15:0] == 16'h0 ? 65536 : int'(interval_value[15:0]);
+  endfunction
+
+  // Model record of an interval: its number, then the six counters
+  function automatic logic [31:0] interval_record(input int number, input int index);
+    if (number == 0) return 32'h0;
+    if (number > intervals_expected[SET_MAIN]) return 'x;
+    return expected_counters[(number - 1) * RECORD_LINES + index];
+  endfunction
+
+  // Port shared by the readers
+  logic port_taken = 1'b0;
+
+  task automatic port_acquire();
+    while (port_taken) @(posedge reg_clk);
+    port_taken = 1'b1;
+  endtask
+
+  task automatic port_release();
+    port_taken = 1'b0;
+  endtask
+
+  // Check a snapshot or read copy value against the positions seen leaving and the bench's copy
+  //
+  // A position is counted when its last beat is formed, before that beat leaves, so the positions
+  // seen before the request bound the interval number from below. With dec_ready high a formed last
+  // beat leaves within a few cycles, well before the acknowledge crosses back.
+  task automatic snapshot_check(input logic [7:0] address, input int counted_before, input logic [31:0] result);
+    int low;
+    int high;
+    int index;
+    low = counted_before / interval_length();
+    high = (positions_counted + 1) / interval_length();
+    index = int'(address[2:0]);
+
+    // Interval numbers
+    if (address == ADDRESS_SNAP_INTERVAL || address == ADDRESS_HOLD_INTERVAL) begin
+      check(result[31:16] === 16'h0 && int'(result[15:0]) >= low && int'(result[15:0]) <= high,
+            $sformatf("address %h reads %h, expected an interval number from %0d to %0d (%0d to %0d positions counted)",
+                      address, result, low, high, counted_before, positions_counted + 1));
+    end
+
+    // Read copy
+    if (address == ADDRESS_HOLD_INTERVAL) begin
+      copy_number = result[15:0];
+      copy_known = 1'b1;
+    end else if (address == ADDRESS_HOLD_CHECK) begin
+      if (copy_known) begin
+        check(result === {16'h0, copy_number},
+              $sformatf("HOLD_CHECK reads %h, the read copy holds interval %0d", result, copy_number));
+      end
+    end else if (address > ADDRESS_HOLD_INTERVAL && address < ADDRESS_HOLD_CHECK) begin
+      if (copy_known) begin
+        check(result === interval_record(int'(copy_number), index),
+              $sformatf("address %h reads %0d, the read copy of interval %0d holds %0d", address, result,
+                        copy_number, interval_record(int'(copy_number), index)));
+      end
+    end
+  endtask
+
+  task automatic snapshot_read(input logic [7:0] address, output logic [31:0] result);
+    int counted_before;
+    counted_before = positions_counted;
+    register_read(address, result);
+    snapshot_check(address, counted_before, result);
+  endtask
+
+  // Read as one of the readers that share the port
+  task automatic shared_read(input logic [7:0] address, output logic [31:0] result);
+    port_acquire();
+    snapshot_read(address, result);
+    port_release();
+  endtask
+
+  // Wait a number of reg_clk cycles, none when zero
+  task automatic reader_gap(input int cycles);
+    repeat (cycles) @(posedge reg_clk);
+  endtask
+
+  // Take one set: HOLD_INTERVAL, the six counters in a random order, HOLD_CHECK
+  task automatic take_hold_set(input string reader, input int gap_limit, output logic coherent,
+                               output logic [15:0] number);
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [31:0] values [1:SNAP_COUNTERS];
+    int          order [0:SNAP_COUNTERS-1];
+    int          swap;
+    int          other;
+
+    // Shuffle the counter reads
+    for (int index = 0; index < SNAP_COUNTERS; index++) order[index] = index + 1;
+    for (int index = SNAP_COUNTERS - 1; index > 0; index--) begin
+      other = $urandom_range(index, 0);
+      swap = order[index];
+      order[index] = order[other];
+      order[other] = swap;
+    end
+
+    // Read the set
+    shared_read(ADDRESS_HOLD_INTERVAL, first);
+    reader_gap($urandom_range(gap_limit, 0));
+    for (int index = 0; index < SNAP_COUNTERS; index++) begin
+      shared_read(ADDRESS_HOLD_INTERVAL + 8'(order[index]), values[order[index]]);
+      reader_gap($urandom_range(gap_limit, 0));
+    end
+    shared_read(ADDRESS_HOLD_CHECK, last);
+    number = first[15:0];
+    coherent = last === first;
+    hold_sets = hold_sets + 1;
+
+    // Judge it as a reader would
+    if (coherent) begin
+      for (int index = 1; index <= SNAP_COUNTERS; index++) begin
+        check(values[index] === interval_record(int'(number), index),
+              $sformatf("%s: coherent set of interval %0d, address %h reads %0d, model %0d", reader, number,
+                        ADDRESS_HOLD_INTERVAL + 8'(index), values[index], interval_record(int'(number), index)));
+      end
+      hold_coherent = hold_coherent + 1;
+      if (number != 0) hold_completed = hold_completed + 1;
+    end else begin
+      hold_retried = hold_retried + 1;
+      note($sformatf("%s: set changed from interval %0d to %0d, read again", reader, first, last));
+    end
+  endtask
+
+  // Take a set of the live snapshot between two reads of its number
+  task automatic take_live_set();
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [31:0] values [1:SNAP_COUNTERS];
+    logic        found;
+    logic        whole;
+
+    snapshot_read(ADDRESS_SNAP_INTERVAL, first);
+    for (int index = 1; index <= SNAP_COUNTERS; index++) begin
+      snapshot_read(ADDRESS_SNAP_INTERVAL + 8'(index), values[index]);
+    end
+    snapshot_read(ADDRESS_SNAP_INTERVAL, last);
+    check(last >= first, $sformatf("SNAP_INTERVAL went back from %0d to %0d", first, last));
+
+    // Each read shows one interval of those that ended during the set
+    for (int index = 1; index <= SNAP_COUNTERS; index++) begin
+      found = 1'b0;
+      for (int number = int'(first); number <= int'(last); number++) begin
+        if (values[index] === interval_record(number, index)) found = 1'b1;
+      end
+      check(found, $sformatf("address %h reads %0d, which no interval from %0d to %0d holds",
+                             ADDRESS_SNAP_INTERVAL + 8'(index), values[index], first, last));
+    end
+
+    // A set that no single interval holds mixes intervals
+    whole = 1'b0;
+    for (int number = int'(first); number <= int'(last); number++) begin
+      found = 1'b1;
+      for (int index = 1; index <= SNAP_COUNTERS; index++) begin
+        if (values[index] !== interval_record(number, index)) found = 1'b0;
+      end
+      if (found) whole = 1'b1;
+    end
+    live_sets = live_sets + 1;
+    if (!whole) begin
+      live_mixed = live_mixed + 1;
+      note($sformatf("live set read during intervals %0d to %0d mixes them", first, last));
+    end
+  endtask
+
+  // Clear the bench's picture of the read copy, as a core reset does
+  task automatic copy_cleared();
+    copy_number = '0;
+    copy_known = 1'b1;
+  endtask
+
+  // Start the case at full rate: dec_ready high and the input never starved
+  task automatic start_hold_case();
+    load_case(chosen_case);
+    configure();
+    polling = 1'b0;
+    pause_for_counters = 1'b0;
+    start_traffic(0, 0, 0);
+    source_stop = input_total;
+  endtask
+
+  // Take sets while the positions stream, with a live set after every second one
+  task automatic stream_sets();
+    logic        coherent;
+    logic [15:0] number;
+    int          taken;
+    taken = 0;
+    while (decisions_checked < beats_expected[SET_MAIN] && moving()) begin
+      take_hold_set("reader", 0, coherent, number);
+      taken = taken + 1;
+      if (taken % 2 == 0) take_live_set();
+      progress();
+    end
+  endtask
+
+  // Drain, then hold the last interval, the decisions and the rate to the case
+  task automatic finish_hold_case();
+    logic        coherent;
+    logic [15:0] number;
+    check(decisions_checked >= beats_expected[SET_MAIN],
+          $sformatf("%0d decision beats seen, %0d expected", decisions_checked, beats_expected[SET_MAIN]));
+    wait_cycles(DRAIN_CYCLES);
+    check(decisions_checked == beats_expected[SET_MAIN],
+          $sformatf("%0d decision beats after the drain, %0d expected", decisions_checked, beats_expected[SET_MAIN]));
+    take_hold_set("reader", 0, coherent, number);
+    check(coherent && number == 16'(intervals_expected[SET_MAIN]),
+          $sformatf("last set reads interval %0d, %0d expected", number, intervals_expected[SET_MAIN]));
+    check(step_spacing <= STEP_CYCLES_LIMIT,
+          $sformatf("window step of %0d cycles, above %0d", step_spacing, STEP_CYCLES_LIMIT));
+    note($sformatf("%0d decision beats checked, longest dec_last spacing %0d cycles, input starved %0d cycles, dec_ready low %0d cycles",
+                   decisions_checked, step_spacing, starved_cycles, refused_cycles));
+    note($sformatf("%0d sets taken: %0d coherent, %0d of them of a completed interval, %0d read again; %0d live sets, %0d mixed",
+                   hold_sets, hold_coherent, hold_completed, hold_retried, live_sets, live_mixed));
+  endtask
+
+  // Sets under sustained traffic, one reader
+  task automatic run_hold_sets();
+    start_hold_case();
+    stream_sets();
+    finish_hold_case();
+    check(starved_cycles == 0 && refused_cycles == 0, "the traffic was not at full rate");
+    check(hold_retried == 0, $sformatf("%0d sets changed with one reader and no core reset", hold_retried));
+    check(hold_completed >= 3, $sformatf("only %0d coherent sets of a completed interval", hold_completed));
+    if (interval_length() == 1) begin
+      check(live_mixed > 0, "no live set mixed intervals at INTERVAL 1");
+    end
+  endtask
+
+  // Input line after a number of complete positions, cut ones left out
+  function automatic int complete_positions_end(input int count);
+    int complete;
+    complete = 0;
+    for (int line = 0; line < input_total; line++) begin
+      if (beat_ends_position[line]) complete = complete + 1;
+      if (complete == count) return line + 1;
+    end
+    return input_total;
+  endfunction
+
+  // Stop the input and the monitor for a core reset in mid-traffic
+  task automatic stop_for_core_reset();
+    source_stop = 0;
+    source_withdraw = 100;
+    monitor_on = 1'b0;
+    core_reset_assert();
+    copy_cleared();
+  endtask
+
+  // Send the case again from its first beat after a core reset
+  task automatic replay_case();
+    source_next = 0;
+    source_withdraw = 0;
+    beats_accepted = 0;
+    positions_received = 0;
+    count_from_position = 0;
+    dec_last_count = 0;
+    flagged_count = 0;
+    last_position_cycle = 0;
+    step_spacing = 0;
+    configure();
+    start_traffic(0, 0, 0);
+    source_stop = input_total;
+  endtask
+
+  // Core reset and register-port reset, each alone in mid-set
+  task automatic run_hold_resets();
+    logic        coherent;
+    logic [15:0] number;
+    logic [31:0] result;
+    logic [31:0] discard;
+    int          counted_before;
+    int          wait_end;
+    start_hold_case();
+
+    // Hold the input with seven complete positions in, so that interval 1 alone has ended
+    source_stop = complete_positions_end(7);
+    wait_end = cycle + 5000;
+    while (positions_counted < 1 && cycle < wait_end) @(posedge clk);
+    wait_cycles(300);
+    check(positions_counted == 1, $sformatf("%0d positions counted with seven in", positions_counted));
+    take_hold_set("reader", 0, coherent, number);
+    check(coherent && number == 16'h1, $sformatf("set with one position counted reads interval %0d", number));
+    note("interval 1 read from the copy, with its framing error");
+    source_stop = input_total;
+    wait_cycles(800);
+
+    // Register reset in mid-set, with a counter read cut by it
+    snapshot_read(ADDRESS_HOLD_INTERVAL, result);
+    number = result[15:0];
+    check(number != 16'h0, "no interval completed before the register reset");
+    snapshot_read(ADDRESS_HOLD_INTERVAL + 8'h1, discard);
+    snapshot_read(ADDRESS_HOLD_INTERVAL + 8'h2, discard);
+    register_start(1'b0, ADDRESS_HOLD_INTERVAL + 8'h3, 32'h0);
+    repeat (2) @(posedge reg_clk);
+    note($sformatf("register reset after HOLD_INTERVAL read interval %0d", number));
+    register_reset_pulse(1'b0);
+
+    // Check the set in the first cycle after the register reset
+    counted_before = positions_counted;
+    register_drive(1'b1, 1'b0, ADDRESS_HOLD_CHECK, 32'h0);
+    register_finish(result);
+    snapshot_check(ADDRESS_HOLD_CHECK, counted_before, result);
+    check(result === {16'h0, number}, $sformatf("HOLD_CHECK reads %h after a register reset, the set read %h", result, number));
+    for (int index = 3; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
+    note("register reset alone kept the read copy");
+
+    // Register reset with HOLD_INTERVAL held through it, served in the first cycle after
+    counted_before = positions_counted;
+    register_start(1'b0, ADDRESS_HOLD_INTERVAL, 32'h0);
+    repeat (2) @(posedge reg_clk);
+    register_reset_pulse(1'b1);
+    register_finish(result);
+    snapshot_check(ADDRESS_HOLD_INTERVAL, counted_before, result);
+    for (int index = 1; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
+    snapshot_read(ADDRESS_HOLD_CHECK, discard);
+    note($sformatf("HOLD_INTERVAL served again after a register reset read interval %0d", result[15:0]));
+
+    // Core reset in mid-set
+    snapshot_read(ADDRESS_HOLD_INTERVAL, result);
+    number = result[15:0];
+    check(number != 16'h0, "no interval completed before the core reset");
+    snapshot_read(ADDRESS_HOLD_INTERVAL + 8'h1, discard);
+    snapshot_read(ADDRESS_HOLD_INTERVAL + 8'h2, discard);
+    note($sformatf("core reset after HOLD_INTERVAL read interval %0d", number));
+    stop_for_core_reset();
+    wait_cycles(CORE_RESET_CYCLES);
+    core_reset_release();
+
+    // Check the set in the first cycle after the core reset
+    snapshot_read(ADDRESS_HOLD_CHECK, result);
+    check(result === 32'h0, $sformatf("HOLD_CHECK reads %h in the first access after the core reset", result));
+    if (result[15:0] != number) hold_retried = hold_retried + 1;
+    for (int index = 3; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
+    take_hold_set("reader", 0, coherent, number);
+    check(coherent && number == 16'h0, $sformatf("set after the core reset reads interval %0d", number));
+    note("core reset cleared the read copy");
+
+    // Take a copy in the first cycle after a short core reset
+    core_reset_assert();
+    copy_cleared();
+    wait_cycles(CORE_RESET_LATENCY);
+    core_reset_release();
+    snapshot_read(ADDRESS_HOLD_INTERVAL, result);
+    check(result === 32'h0, $sformatf("HOLD_INTERVAL reads %h in the first access after the core reset", result));
+    for (int index = 1; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
+    snapshot_read(ADDRESS_HOLD_CHECK, discard);
+
+    // Send the case again and take sets to its end
+    note("case sent again after the core resets");
+    replay_case();
+    stream_sets();
+    finish_hold_case();
+    check(hold_retried == 1, $sformatf("%0d sets changed, only the one cut by the core reset should", hold_retried));
+  endtask
+
+  // Writes to the read copy's addresses, and reads of addresses one bit away from HOLD_INTERVAL, during traffic
+  task automatic hold_writes();
+    logic [31:0] result;
+    logic [31:0] discard;
+    logic [15:0] number;
+    logic [7:0]  neighbours [0:4];
+    neighbours = '{8'h28, 8'h30, 8'h00, 8'h60, 8'hA0};
+    snapshot_read(ADDRESS_HOLD_INTERVAL, result);
+    number = result[15:0];
+    for (int index = 0; index <= SNAP_COUNTERS + 1; index++) begin
+      register_write(ADDRESS_HOLD_INTERVAL + 8'(index), 32'hFFFF_FFFF);
+    end
+    foreach (neighbours[index]) begin
+      register_expect(neighbours[index], neighbours[index] == ADDRESS_ID ? ID_VALUE : 32'h0, "address beside HOLD_INTERVAL");
+    end
+    snapshot_read(ADDRESS_SNAP_INTERVAL, result);
+    check(result[15:0] != number, "no interval ended while the read copy was written");
+    snapshot_read(ADDRESS_HOLD_CHECK, result);
+    for (int index = 1; index <= SNAP_COUNTERS; index++) snapshot_read(ADDRESS_HOLD_INTERVAL + 8'(index), discard);
+    note($sformatf("writes to 0x20 to 0x27 and reads beside them took no copy: HOLD_CHECK still reads interval %0d", result[15:0]));
+  endtask
+
+  // One reader taking sets until one is coherent
+  task automatic hold_reader(input int reader, input int sets_wanted, input int first_gap);
+    logic        coherent;
+    logic [15:0] number;
+    int          taken;
+    int          tries;
+    string       name;
+    name = $sformatf("reader %0d", reader);
+    taken = 0;
+    tries = 0;
+    reader_gap(first_gap);
+    while (taken < sets_wanted && tries < HOLD_TRIES * sets_wanted) begin
+      take_hold_set(name, 12, coherent, number);
+      if (coherent) taken = taken + 1;
+      tries = tries + 1;
+    end
+    check(taken == sets_wanted, $sformatf("%s: %0d coherent sets in %0d tries", name, taken, tries));
+    note($sformatf("%s: %0d coherent sets in %0d tries", name, taken, tries));
+  endtask
+
+  // Two readers whose sets interleave through the port, and writes to the copy
+  task automatic run_hold_readers();
+    start_hold_case();
+    wait_cycles(800);
+    hold_writes();
+    fork
+      hold_reader(0, 3, 0);
+      hold_reader(1, 3, 3);
+    join
+    while (decisions_checked < beats_expected[SET_MAIN] && moving()) @(posedge clk);
+    finish_hold_case();
+    check(hold_retried > 0, "no set of the two readers was seen to change");
+  endtask
+
   // Watchdog
   localparam int WATCHDOG_CYCLES = 80000;
 
@@ -1221,6 +1665,9 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    if (test_name == "hold_sets" || test_name == "hold_resets" || test_name == "hold_readers") begin
+      cases_folder = "eco/snapshot/cases";
+    end
     void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("case=%s", chosen_case));
     void'($urandom(seed));
@@ -1240,6 +1687,9 @@
       "registers": run_registers();
       "interval": run_interval();
       "case": run_case_list(chosen_case);
+      "hold_sets": run_hold_sets();
+      "hold_resets": run_hold_resets();
+      "hold_readers": run_hold_readers();
       default: fail("unknown test");
     endcase
     finish_run();
