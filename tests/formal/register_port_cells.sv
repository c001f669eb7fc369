// Proof models of the kit's clock gate and of a rising-edge flip-flop in the register port proof
//
// There, hclk and core_clk are 1 in the steps of the global clock in which they rise. The
// gated clock rises with its clock when the enable is 1 before the edge.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
