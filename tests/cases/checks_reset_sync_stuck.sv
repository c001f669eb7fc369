// Bad reset synchronizer for checks/xcheck_tb.sv: the output never asserts, so no core or lane
// register is cleared and the partition status outputs stay unknown
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  assign sync_rst_n = 1'b1;

endmodule
