// Register port on the register clock
module ldpc_top_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic acknowledge_rise;
  logic acknowledge_fall;

  // Register the request
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Freeze the transfer while it is acknowledged
  // Writable fields lie in bits 15:0, so the upper write data bits are not registered.
  // The copies change only while reg_ack is low, and then only with the requester's inputs,
  // which the handshake holds while reg_req is high.
  always_ff @(posedge reg_clk) begin
    if (!reg_ack) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata[15:0];
    end
  end

  // Acknowledge crossing
  ldpc_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Four-phase handshake
  // The acknowledge falls only after the request has fallen, so a second pulse from
  // the core side after a core reset is never seen as a new acknowledge.
  assign acknowledge_rise = !reg_ack & acknowledge_sync & request;
  assign acknowledge_fall = reg_ack & !acknowledge_sync & !request;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (acknowledge_rise) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (acknowledge_fall) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
