// Two-port register file, 64 words of 64 bits
module ldpc_ram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Clock each port only in the cycles that use it
  // The view charges a clock edge as much as an access, and most ports are idle in most cycles.
  // In shift the gates stay open, as every other gate does.
  logic read_clk;
  logic write_clk;

  ldpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ldpc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Read data follows the read clock edge and holds while read_enable is low.
  // A read of the word being written in the same cycle returns undefined data.
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
