// fft64 against a copy with a mutant in its output registers (MUTANT_FFT), clocked as in
// chn_part: the datapath clock is the core clock through a gate with a free enable
module fft_out_equiv (
  input  logic        core_clk,
  input  logic        dp_enable,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_keep,
  input  logic [21:0] in_i,
  input  logic [21:0] in_q
);

  logic dp_clk;

  clock_gate u_dp_gate (
    .clk      (core_clk),
    .enable   (dp_enable),
    .test_en  (test_mode),
    .gated_clk(dp_clk)
  );

  logic        gold_valid;
  logic        gold_first;
  logic        gold_keep;
  logic [27:0] gold_i;
  logic [27:0] gold_q;

  fft64 u_gold (
    .*,
    .clk      (dp_clk),
    .mem_clk  (core_clk),
    .mem_en   (dp_enable),
    .out_valid(gold_valid),
    .out_first(gold_first),
    .out_keep (gold_keep),
    .out_i    (gold_i),
    .out_q    (gold_q)
  );

  logic        mutant_valid;
  logic        mutant_first;
  logic        mutant_keep;
  logic [27:0] mutant_i;
  logic [27:0] mutant_q;

  `MUTANT_FFT u_mutant (
    .*,
    .clk      (dp_clk),
    .mem_clk  (core_clk),
    .mem_en   (dp_enable),
    .out_valid(mutant_valid),
    .out_first(mutant_first),
    .out_keep (mutant_keep),
    .out_i    (mutant_i),
    .out_q    (mutant_q)
  );

  // the frame reorder takes the outputs only with out_valid
  always_comb begin
    assert (gold_valid == mutant_valid);
    if (gold_valid) begin
      assert (gold_first == mutant_first);
      assert (gold_keep == mutant_keep);
      assert (gold_i == mutant_i);
      assert (gold_q == mutant_q);
    end
  end

endmodule
