// Two-port 128x64 register file with one access gate per clock pin
module sram_2p_128x64 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          read_en,
  input  logic [6:0]    read_addr,
  output logic [63:0]   read_data,
  input  logic          write_en,
  input  logic [6:0]    write_addr,
  input  logic [63:0]   write_data
);

  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_en),
    .test_en  (test_mode),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_en),
    .test_en  (test_mode),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
