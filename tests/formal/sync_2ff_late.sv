// Two-flop synchronizer for the register port proof, in place of rtl/sync_2ff.sv
//
// When the input has changed since the last edge, the first flop may still take the old value at
// this edge (a metastable flop that resolves the old way), and it takes the new one at the next.
// Two synchronizers that sample the same change at the same edge can so resolve differently. The
// choice (late) is left undriven here, and the proof script makes it free in every step.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    previous <= async_in;
    stage1 <= async_in ^ (late & (async_in ^ previous));
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
