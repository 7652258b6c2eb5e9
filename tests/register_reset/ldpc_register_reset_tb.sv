// Register transfers across core resets
module ldpc_register_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ldpc_pkg::*;

  localparam realtime CLK_PERIOD = 0.909;
  localparam realtime REG_CLK_PERIOD = 10.0;
  localparam realtime REG_CLK_PHASE = 3.217;
  localparam int LENGTH_FIRST = 4;
  localparam int LENGTH_LAST = 30;
  localparam realtime OFFSET_STEP = 0.737;
  localparam realtime OFFSET_LAST = 60.0;
  localparam realtime WRITE_OFFSET_STEP = 2.113;
  localparam realtime WRITE_OFFSET_LAST = 80.0;
  localparam int HOLD_LAST = 3;
  localparam int PORT_RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 8;
  localparam int ACK_TIMEOUT = 40;
  localparam int ACK_AFTER_RESET = 5;
  localparam int REPORTED = 10;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_INTERVAL = 8'h02;
  localparam logic [31:0] CONTROL_FIELDS = 32'h0000_0073;
  localparam logic [31:0] INTERVAL_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0031;
  localparam logic [31:0] INTERVAL_RESET = 32'h0000_0400;

  // Clocks
  // clk toggles in halves of 454 and 455 ps for a period of exactly 0.909 ns. reg_clk runs at
  // 10 ns from an odd phase, and since eleven clk periods make 9.999 ns its edges drift by
  // 1 ps per cycle against clk's, about 80 clk periods over the sweep.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #0.454 clk = 1'b1;
      #0.455 clk = 1'b0;
    end
  end

  initial begin
    #(REG_CLK_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_CLK_PERIOD / 2);
    end
  end

  // Ports
  logic                       rst_n = 1'b0;
  logic                       reg_rst_n = 1'b0;
  logic                       sm_ready;
  logic                       dec_valid;
  logic [DECISION_BITS-1:0]   dec_data;
  logic                       dec_last;
  logic                       dec_uncorrected;
  logic                       reg_req = 1'b0;
  logic                       reg_ack;
  logic                       reg_write = 1'b0;
  logic [7:0]                 reg_addr = '0;
  logic [31:0]                reg_wdata = '0;
  logic [31:0]                reg_rdata;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  ldpc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .sm_valid        (1'b0),
    .sm_ready        (sm_ready),
    .sm_first        (1'b0),
    .sm_data         ('0),
    .dec_valid       (dec_valid),
    .dec_ready       (1'b1),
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
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Transfer under test
  int      transfer = 0;
  int      reset_length = 0;
  realtime reset_offset = 0.0;
  realtime request_time = 0.0;
  realtime reset_fall = 0.0;
  realtime reset_rise = 0.0;
  realtime request_fall = 0.0;
  int      hold = 0;
  bit      transfer_unstable = 1'b0;

  // Watch read_data against the edges that load reg_rdata
  // A zero-delay simulation always loads one whole value, so the bench fails any change of the
  // core-side read_data within one clk period of a loading edge, where real flops could take
  // a mix of two values. Every transfer's loading edge is watched, the writes' too.
  realtime last_change = -1000.0;
  realtime last_load = -1000.0;
  realtime closest = 1.0e9;
  realtime closest_time = 0.0;
  int      unstable_loads = 0;
  int      unstable_transfers = 0;

  function automatic void note_distance(input realtime distance, input string side);
    if (distance < closest) begin
      closest = distance;
      closest_time = $realtime;
    end
    if (distance < CLK_PERIOD) begin
      unstable_loads++;
      if (!transfer_unstable) begin
        unstable_transfers++;
      end
      transfer_unstable = 1'b1;
      if (unstable_loads <= REPORTED) begin
        $display("register-reset: read_data changed at %.3f ns, %.3f ns %s the reg_clk edge at %.3f ns that loaded reg_rdata (transfer %0d, reset of %0d clk cycles at offset %.3f ns, rst_n low %.3f to %.3f ns)",
                 last_change, distance, side, last_load, transfer, reset_length, reset_offset,
                 reset_fall, reset_rise);
      end
    end
  endfunction

  always @(dut.u_registers.read_data) begin
    last_change = $realtime;
    note_distance(last_change - last_load, "after");
  end

  always @(posedge reg_ack) begin
    last_load = $realtime;
    note_distance(last_load - last_change, "before");
  end

  // Count and time the core's accesses
  // White-box: u_registers.access is high in each clk cycle in which the core performs an access,
  // and never while u_registers.rst_n is low. An access sampled at the edge that asserts the
  // internal reset still came before the reset acted.
  int      accesses = 0;
  realtime access_time = 0.0;
  realtime core_reset_time = 0.0;

  always @(posedge clk) begin
    if (dut.u_registers.access === 1'b1) begin
      accesses++;
      access_time = $realtime;
    end
  end

  always @(negedge dut.u_registers.rst_n) begin
    core_reset_time = $realtime;
  end

  // Raise reg_req with the transfer's inputs at a reg_clk edge
  task automatic start_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    request_time = $realtime;
    accesses = 0;
  endtask

  // Finish the four-phase handshake, reacting at the first edge that shows a change
  // The requester may keep reg_req high for extra reg_clk cycles after it sees reg_ack.
  task automatic finish_transfer(input int extra, output logic [31:0] data, output bit complete,
                                 output bit steady);
    int waited;

    // Wait for reg_ack
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    complete = reg_ack === 1'b1;
    data = reg_rdata;
    steady = 1'b1;

    // Hold reg_req for the extra cycles
    repeat (extra) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1 || reg_rdata !== data) begin
        steady = 1'b0;
      end
    end

    // Lower reg_req and hold the check on reg_rdata until reg_ack falls
    reg_req <= 1'b0;
    request_fall = $realtime;
    reg_write <= 1'($urandom);
    reg_addr <= 8'($urandom);
    reg_wdata <= $urandom;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1 && reg_rdata !== data) begin
        steady = 1'b0;
      end
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    complete &= reg_ack === 1'b0;
  endtask

  // Plain transfers outside a reset
  int failed_plain = 0;

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          complete;
    bit          steady;
    start_transfer(1'b1, address, value);
    finish_transfer(0, data, complete, steady);
    if (!complete || data !== 32'h0) begin
      failed_plain++;
      $display("register-reset: write of %h to %h %s, reg_rdata %h", value, address,
               complete ? "completed" : "timed out", data);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit complete;
    bit steady;
    start_transfer(1'b0, address, 32'h0);
    finish_transfer(0, data, complete, steady);
    if (!complete || !steady) begin
      failed_plain++;
      $display("register-reset: read of %h %s", address, complete ? "changed reg_rdata" : "timed out");
    end
  endtask

  // Pull rst_n low at the pin, an offset after reg_req rose
  task automatic pulse_core_reset(input realtime offset, input int length);
    #(offset);
    rst_n = 1'b0;
    reset_fall = $realtime;
    #(length * CLK_PERIOD);
    rst_n = 1'b1;
    reset_rise = $realtime;
  endtask

  // Reset both domains for the interface's minimum and more
  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
    repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // Write a configuration that differs from the reset values in every readable field
  function automatic logic [31:0] control_value();
    logic [31:0] value;
    do begin
      value = $urandom;
    end while ((value & CONTROL_FIELDS) == CONTROL_RESET);
    return value;
  endfunction

  function automatic logic [31:0] interval_value();
    logic [31:0] value;
    do begin
      value = $urandom;
    end while ((value & INTERVAL_FIELDS) == INTERVAL_RESET);
    return value;
  endfunction

  // Outcomes and failures
  int          reads = 0;
  int          read_before = 0;
  int          read_after = 0;
  int          writes = 0;
  int          written_after = 0;
  int          written_kept = 0;
  int          written_undone = 0;
  int          window_kept = 0;
  int          window_undone = 0;
  int          failed_setup = 0;
  int          failed_value = 0;
  int          failed_write_data = 0;
  int          failed_write = 0;
  int          failed_late = 0;
  int          failed_count = 0;
  int          failed_hang = 0;
  int          failures = 0;
  realtime     latest_ack = 0.0;
  realtime     longest_delay = 0.0;
  logic [31:0] control;
  logic [31:0] interval;

  // Judge the acknowledge against the end of the reset
  function automatic void check_delay(input string kind);
    realtime delay;
    delay = latest_ack - reset_rise;
    if (delay > longest_delay) begin
      longest_delay = delay;
    end
    if (delay <= 0.0 || delay > ACK_AFTER_RESET * REG_CLK_PERIOD) begin
      failed_late++;
      $display("register-reset: transfer %0d (%s) saw reg_ack rise %.3f ns after rst_n rose at %.3f ns",
               transfer, kind, delay, reset_rise);
    end
  endfunction

  // Judge the number of accesses
  function automatic void check_count(input int performed);
    if (performed != 1) begin
      failed_count++;
      if (failed_count <= REPORTED) begin
        $display("register-reset: transfer %0d was performed %0d times (reset of %0d clk cycles at offset %.3f ns, rst_n low %.3f to %.3f ns)",
                 transfer, performed, reset_length, reset_offset, reset_fall, reset_rise);
      end
    end
  endfunction

  // Report a transfer that never completed, then reset both domains
  task automatic recover(input string kind);
    failed_hang++;
    $display("register-reset: transfer %0d (%s) timed out (reset of %0d clk cycles at offset %.3f ns, reg_req raised at %.3f ns)",
             transfer, kind, reset_length, reset_offset, request_time);
    reset_both();
  endtask

  // Read a register with a core reset across the transfer
  task automatic read_across_reset();
    logic [7:0]  address;
    logic [31:0] before_value;
    logic [31:0] after_value;
    logic [31:0] data;
    bit          complete;
    bit          steady;
    bit          performed_early;

    // Write a new value to the register read next, since the last reset restored it
    address = transfer % 2 ? ADDRESS_CONTROL : ADDRESS_INTERVAL;
    if (address == ADDRESS_CONTROL) begin
      control = control_value();
      write_register(ADDRESS_CONTROL, control);
      before_value = control & CONTROL_FIELDS;
      after_value = CONTROL_RESET;
    end else begin
      interval = interval_value();
      write_register(ADDRESS_INTERVAL, interval);
      before_value = interval & INTERVAL_FIELDS;
      after_value = INTERVAL_RESET;
    end

    // Read with a core reset at the offset
    reads++;
    transfer_unstable = 1'b0;
    start_transfer(1'b0, address, 32'h0);
    fork
      pulse_core_reset(reset_offset, reset_length);
      finish_transfer(hold, data, complete, steady);
    join
    latest_ack = last_load;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Judge the read
    if (!complete) begin
      recover("read");
      return;
    end
    performed_early = access_time <= core_reset_time;
    if (data === before_value && steady && performed_early) begin
      read_before++;
    end else if (data === after_value && steady && !performed_early) begin
      read_after++;
      check_delay("read of the reset value");
    end else begin
      failed_value++;
      if (failed_value <= REPORTED) begin
        $display("register-reset: transfer %0d read %h from %h%s, expected %h since the access at %.3f ns came %s the internal reset at %.3f ns",
                 transfer, data, address, steady ? "" : " and reg_rdata changed while reg_ack was high",
                 performed_early ? before_value : after_value, access_time,
                 performed_early ? "before" : "after", core_reset_time);
      end
    end
    check_count(accesses);
  endtask

  // Write a register with a core reset across the transfer, then read it back
  task automatic write_across_reset();
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] data;
    logic [31:0] readback;
    bit          complete;
    bit          steady;
    bit          kept;
    bit          undone;
    bit          passed;
    int          performed;
    realtime     lowered;

    // Choose a value that differs from the reset value in every readable field
    address = transfer % 2 ? ADDRESS_CONTROL : ADDRESS_INTERVAL;
    if (address == ADDRESS_CONTROL) begin
      value = control_value();
      new_value = value & CONTROL_FIELDS;
      reset_value = CONTROL_RESET;
    end else begin
      value = interval_value();
      new_value = value & INTERVAL_FIELDS;
      reset_value = INTERVAL_RESET;
    end

    // Write with a core reset at the offset
    writes++;
    transfer_unstable = 1'b0;
    start_transfer(1'b1, address, value);
    fork
      pulse_core_reset(reset_offset, reset_length);
      finish_transfer(hold, data, complete, steady);
    join
    latest_ack = last_load;
    lowered = request_fall;
    performed = accesses;
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (!complete) begin
      recover("write");
      return;
    end
    check_count(performed);
    if (data !== 32'h0 || !steady) begin
      failed_write_data++;
      $display("register-reset: transfer %0d wrote %h to %h and returned reg_rdata %h%s", transfer, value, address,
               data, steady ? "" : ", which changed while reg_ack was high");
    end

    // Read the register back
    read_register(address, readback);

    // Judge the value against the end of the reset
    // A write acknowledged after rst_n rose, or with reg_req still high as it rose, must be in
    // force, since the core side performs it after the reset or repeats it then. One with
    // reg_req falling less than a reg_clk cycle before may have been repeated or not.
    kept = readback === new_value;
    undone = readback === reset_value;
    if (latest_ack > reset_rise) begin
      check_delay("write");
      written_after += kept;
      passed = kept;
    end else if (lowered > reset_rise) begin
      written_kept += kept;
      passed = kept;
    end else if (reset_rise - lowered < REG_CLK_PERIOD) begin
      window_kept += kept;
      window_undone += undone;
      passed = kept || undone;
    end else begin
      written_undone += undone;
      passed = undone;
    end
    if (!passed) begin
      failed_write++;
      if (failed_write <= REPORTED) begin
        $display("register-reset: transfer %0d wrote %h to %h, which reads back %h (new %h, reset %h), reg_ack rose at %.3f ns, reg_req fell at %.3f ns, rst_n low %.3f to %.3f ns",
                 transfer, value, address, readback, new_value, reset_value, latest_ack, lowered, reset_fall,
                 reset_rise);
      end
    end
  endtask

  // Sweep a core reset across reads and writes
  initial begin
    logic [31:0] data;
    int          length_last;

    length_last = LENGTH_LAST;
    void'($value$plusargs("length_last=%d", length_last));

    // Reset both domains, then configure and read back
    $display("register-reset: clk %.3f ns, reg_clk %.3f ns from %.3f ns, both resets for %0d reg_clk cycles",
             CLK_PERIOD, REG_CLK_PERIOD, REG_CLK_PHASE, PORT_RESET_CYCLES);
    reset_both();
    read_register(ADDRESS_CONTROL, data);
    if (data !== CONTROL_RESET) begin
      failed_setup++;
      $display("register-reset: CONTROL reads %h after reset, expected %h", data, CONTROL_RESET);
    end
    control = control_value();
    interval = interval_value();
    write_register(ADDRESS_CONTROL, control);
    write_register(ADDRESS_INTERVAL, interval);
    read_register(ADDRESS_CONTROL, data);
    if (data !== (control & CONTROL_FIELDS)) begin
      failed_setup++;
      $display("register-reset: CONTROL reads %h after a write of %h", data, control);
    end
    read_register(ADDRESS_INTERVAL, data);
    if (data !== (interval & INTERVAL_FIELDS)) begin
      failed_setup++;
      $display("register-reset: INTERVAL reads %h after a write of %h", data, interval);
    end
    $display("register-reset: configured CONTROL %h and INTERVAL %h and read them back at %.3f ns",
             control & CONTROL_FIELDS, interval & INTERVAL_FIELDS, $realtime);

    // Sweep reset lengths, with reads and then writes at offsets across the transfer
    for (int length = LENGTH_FIRST; length <= length_last; length++) begin
      reset_length = length;
      for (int step = 0; step * OFFSET_STEP <= OFFSET_LAST; step++) begin
        transfer++;
        reset_offset = step * OFFSET_STEP;
        hold = $urandom_range(HOLD_LAST, 0);
        read_across_reset();
      end
      for (int step = 0; step * WRITE_OFFSET_STEP <= WRITE_OFFSET_LAST; step++) begin
        transfer++;
        reset_offset = step * WRITE_OFFSET_STEP;
        hold = $urandom_range(HOLD_LAST, 0);
        write_across_reset();
      end
      $display("register-reset: reset length %0d clk cycles done, %0d reads (%0d before the reset, %0d after), %0d writes (%0d after the reset, %0d kept, %0d undone, %0d in the window), at %.3f ns",
               length, reads, read_before, read_after, writes, written_after, written_kept, written_undone,
               window_kept + window_undone, $realtime);
    end

    // Report
    $display("register-reset: %0d reads, %0d read before the reset, %0d read after the reset, closest read_data change %.3f ns from a loading edge (at %.3f ns)",
             reads, read_before, read_after, closest, closest_time);
    $display("register-reset: %0d writes, %0d performed after the reset, %0d kept by the repeat, %0d undone by the reset, %0d in the window (%0d kept, %0d undone)",
             writes, written_after, written_kept, written_undone, window_kept + window_undone, window_kept,
             window_undone);
    report("configuration", failed_setup == 0 && failed_plain == 0,
           $sformatf("%0d read-back mismatches, %0d plain transfers failed", failed_setup, failed_plain));
    report("read_data stability", unstable_transfers == 0,
           $sformatf("%0d transfers with read_data changing within %.3f ns of the loading edge, closest %.3f ns",
                     unstable_transfers, CLK_PERIOD, closest));
    report("whole value", failed_value == 0 && failed_write_data == 0,
           $sformatf("%0d reads without the value from the side of the reset where the access fell, %0d writes with reg_rdata other than 0",
                     failed_value, failed_write_data));
    report("acknowledge after reset", failed_late == 0,
           $sformatf("%0d of %0d reads of the reset value and writes acknowledged after rst_n rose outside %0d reg_clk cycles, longest %.3f ns",
                     failed_late, read_after + written_after, ACK_AFTER_RESET, longest_delay));
    report("write outcome", failed_write == 0,
           $sformatf("%0d of %0d writes read back a value that the timing of the reset rules out",
                     failed_write, writes));
    report("single access", failed_count == 0,
           $sformatf("%0d transfers not performed exactly once", failed_count));
    report("completion", failed_hang == 0, $sformatf("%0d transfers timed out", failed_hang));
    $display("%0d passed, %0d failed", 7 - failures, failures);
    if (failures > 0) begin
      $display("register-reset: FAIL");
      $error("register-reset: %0d checks failed", failures);
    end else begin
      $display("register-reset: PASS");
    end
    $finish;
  end

  function automatic void report(input string name, input bit passed, input string detail);
    $display("check %s: %s (%s)", name, passed ? "PASS" : "FAIL", detail);
    if (!passed) begin
      failures++;
    end
  endfunction

endmodule
