// Mask revision read bench
module ldpc_flipped_bits_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ADDRESS_MASK_REVISION = 8'h04;
  localparam int RESET_CYCLES = 16;
  localparam int ACKNOWLEDGE_CYCLES = 32;

  // Core clock at 1 GHz, register port clock at 100 MHz
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever #0.5ns clk = ~clk;
  end

  initial begin
    forever #5ns reg_clk = ~reg_clk;
  end

  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] expected;

  // Every other input idle, scan off
  ldpc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .sm_valid        (1'b0),
    .sm_ready        (),
    .sm_first        (1'b0),
    .sm_data         ('0),
    .dec_valid       (),
    .dec_ready       (1'b0),
    .dec_data        (),
    .dec_last        (),
    .dec_uncorrected (),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        (ADDRESS_MASK_REVISION),
    .reg_wdata       ('0),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // Wait for the acknowledge to reach a level, or fail
  task automatic wait_acknowledge(input logic level);
    for (int cycle = 0; cycle < ACKNOWLEDGE_CYCLES; cycle++) begin
      @(posedge reg_clk);
      if (reg_ack === level) begin
        return;
      end
    end
    $display("revision: reg_ack did not go to %b within %0d register clock cycles", level, ACKNOWLEDGE_CYCLES);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("expected=%h", expected)) begin
      $display("revision: no +expected value given");
      $display("BENCH FAIL");
      $finish;
    end

    // Release both resets
    repeat (RESET_CYCLES) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    $display("revision: resets released");

    // Read the mask revision register once
    reg_req <= 1'b1;
    wait_acknowledge(1'b1);
    $display("revision: read 0x%02h = 0x%08h, expected 0x%08h", ADDRESS_MASK_REVISION, reg_rdata, expected);
    if (reg_rdata !== expected) begin
      $display("BENCH FAIL");
      $finish;
    end
    reg_req <= 1'b0;
    wait_acknowledge(1'b0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
