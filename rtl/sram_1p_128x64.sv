// Single-port 128x64 SRAM with an access gate on its clock pin
module sram_1p_128x64 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          enable,
  input  logic          write_en,
  input  logic [6:0]    addr,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);

  logic macro_clk;

  clock_gate u_access_gate (
    .clk      (clk),
    .enable   (enable),
    .test_en  (test_mode),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
