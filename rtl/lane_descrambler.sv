// Self-synchronizing x^58 + x^39 + 1 descrambler, 64 bits per block, bit 0 first
module lane_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        advance,
  input  logic [63:0] scrambled,
  output logic [63:0] data
);

  logic [57:0]  history;
  logic [121:0] stream;
  logic         history_clk;

  // d[i] = s[i] ^ s[i-39] ^ s[i-58], with the previous 58 scrambled bits below the block
  assign stream = {scrambled, history};

  for (genvar i = 0; i < 64; i++) begin : g_bit
    assign data[i] = stream[i + 58] ^ stream[i + 19] ^ stream[i];
  end

  // The history has no reset, but its gate still opens in reset like every other gate.
  clock_gate u_history_gate (
    .clk      (clk),
    .enable   (advance | !rst_n),
    .test_en  (test_mode),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= scrambled[63:6];
  end

endmodule
