// Reset synchronizer with synchronous assertion at its output
//
// The first two flops clear asynchronously and release synchronously. Two plain flops follow,
// so that the reset also asserts on a clock edge: logic that samples a synchronous reset or a
// gate enable built from it never sees an edge that is unrelated to its own clock.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;
  logic plain1;
  logic plain2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  always_ff @(posedge clk) begin
    plain1 <= held;
    plain2 <= plain1;
  end

  // bypass for scan test
  assign sync_rst_n = test_mode ? async_rst_n : plain2;

endmodule
