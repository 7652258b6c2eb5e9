// Four-state reset bench
module ldpc_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 4;
  localparam int BEATS_PER_POSITION = 36;
  localparam int RESET_CYCLES = 4;
  localparam int POSITIONS = 8;
  localparam int RUN_CYCLES = 1500;
  localparam int ACK_TIMEOUT = 40;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  // Clocks
  // reg_clk runs at 9.97 ns from an odd phase, so that its edges drift across clk's.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever #0.5ns clk = ~clk;
  end

  initial begin
    #2.123ns;
    forever #4.985ns reg_clk = ~reg_clk;
  end

  // Ports, every input defined from time zero
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         sm_valid = 1'b0;
  logic         sm_ready;
  logic         sm_first = 1'b0;
  logic [255:0] sm_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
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

  // Control outputs under watch
  localparam int WATCHED = 5 + 2 * ENGINES + 7;

  logic [WATCHED-1:0] watched;
  string              watched_name [WATCHED];

  assign watched = {
    sm_ready, dec_valid, dec_last, dec_uncorrected, reg_ack,
    dut.u_engine_0.fwd_out_parity, dut.u_engine_0.retire_valid,
    dut.u_engine_1.fwd_out_parity, dut.u_engine_1.retire_valid,
    dut.u_engine_2.fwd_out_parity, dut.u_engine_2.retire_valid,
    dut.u_engine_3.fwd_out_parity, dut.u_engine_3.retire_valid,
    dut.u_edge.load_valid, dut.u_edge.seq_step_ready, dut.u_edge.seq_stream_start, dut.u_edge.dec_valid,
    dut.u_edge.sm_ready, dut.u_edge.dec_last, dut.u_edge.dec_uncorrected
  };

  initial begin
    watched_name = '{
      "sm_ready", "dec_valid", "dec_last", "dec_uncorrected", "reg_ack",
      "u_engine_0.fwd_out_parity", "u_engine_0.retire_valid",
      "u_engine_1.fwd_out_parity", "u_engine_1.retire_valid",
      "u_engine_2.fwd_out_parity", "u_engine_2.retire_valid",
      "u_engine_3.fwd_out_parity", "u_engine_3.retire_valid",
      "u_edge.load_valid", "u_edge.seq_step_ready", "u_edge.seq_stream_start", "u_edge.dec_valid",
      "u_edge.sm_ready", "u_edge.dec_last", "u_edge.dec_uncorrected"
    };
  end

  // Count unknown values on every clk edge after the resets end
  logic checking = 1'b0;
  int   unknown_count [WATCHED];
  int   first_unknown [WATCHED];
  int   cycle = 0;
  int   valid_seen = 0;
  int   retire_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      for (int index = 0; index < WATCHED; index++) begin
        // Name the watched signal in reverse, as the concatenation lists it from the top bit
        if ($isunknown(watched[WATCHED-1-index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_count[index]++;
        end
      end
      if (dec_valid === 1'b1) begin
        valid_seen++;
      end
      if (dut.u_engine_0.retire_valid === 1'b1) begin
        retire_seen++;
      end
    end
  end

  // Read one register over the register port
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #0.2ns;
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    data = reg_rdata;
    #0.2ns;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  // Send whole positions of random metrics, each first beat marked
  task automatic send_positions(input int count);
    for (int position = 0; position < count; position++) begin
      for (int beat = 0; beat < BEATS_PER_POSITION; beat++) begin
        sm_valid = 1'b1;
        sm_first = (beat == 0);
        for (int word = 0; word < 8; word++) begin
          sm_data[32*word +: 32] = $urandom;
        end
        @(posedge clk);
        while (sm_ready !== 1'b1) begin
          @(posedge clk);
        end
        #0.2ns;
      end
    end
    sm_valid = 1'b0;
    sm_first = 1'b0;
  endtask

  // Reset both domains, then run traffic and a register read
  logic [31:0] id_read;
  int          failures;
  int          sent;

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
    // Hold both resets for the shortest time that the interface allows, 4 cycles of the slower clock
    $display("four-state: both resets held for %0d reg_clk cycles from an unknown start", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #0.31ns;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state: resets released at cycle %0d, watching %0d control outputs", cycle, WATCHED);

    // Stop the traffic at the end of the run even if the decoder stalls
    sent = 0;
    fork
      begin
        send_positions(POSITIONS);
        sent = 1;
        $display("four-state: %0d positions sent by cycle %0d", POSITIONS, cycle);
      end
      read_register(ADDRESS_ID, id_read);
    join_none
    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    disable fork;
    checking = 1'b0;

    // Report each watched output
    failures = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] == 0) begin
        $display("check %s: PASS (known in every cycle)", watched_name[index]);
      end else begin
        $display("check %s: FAIL (unknown in %0d cycles, first at cycle %0d)",
                 watched_name[index], unknown_count[index], first_unknown[index]);
        failures++;
      end
    end

    // Show that the run reached the outputs it watches
    if (id_read === ID_VALUE) begin
      $display("check register read: PASS (ID %h)", id_read);
    end else begin
      $display("check register read: FAIL (ID %h)", id_read);
      failures++;
    end
    if (sent == 1 && retire_seen > 0 && valid_seen > 0) begin
      $display("check traffic: PASS (%0d positions in, %0d retire beats of engine 0, %0d decision beats)",
               POSITIONS, retire_seen, valid_seen);
    end else begin
      $display("check traffic: FAIL (%0s, %0d retire beats of engine 0, %0d decision beats)",
               sent == 1 ? "every position in" : "input stalled", retire_seen, valid_seen);
      failures++;
    end

    $display("%0d passed, %0d failed", WATCHED + 2 - failures, failures);
    if (failures > 0) begin
      $error("four-state: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
