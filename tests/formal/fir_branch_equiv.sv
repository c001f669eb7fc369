// pfb_fir against a copy with a mutant in its branch counter (MUTANT_FIR), clocked as in
// chn_part. The top starts every coefficient broadcast with branch 0, so the first sample that
// the filter takes after its reset carries in_first.
module fir_branch_equiv (
  input  logic               core_clk,
  input  logic               dp_enable,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_keep,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [63:0]        coef_word
);

  logic dp_clk;

  clock_gate u_dp_gate (
    .clk      (core_clk),
    .enable   (dp_enable),
    .test_en  (test_mode),
    .gated_clk(dp_clk)
  );

  // broadcast start
  logic fed = 1'b0;

  always_ff @(posedge dp_clk) begin
    if (!rst_n) begin
      fed <= 1'b0;
    end else if (in_valid) begin
      fed <= 1'b1;
    end
  end

  always_ff @(posedge dp_clk) begin
    if (rst_n && in_valid && !fed) begin
      assume (in_first);
    end
  end

  logic        gold_valid;
  logic        gold_first;
  logic        gold_keep;
  logic [21:0] gold_i;
  logic [21:0] gold_q;

  pfb_fir u_gold (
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
  logic [21:0] mutant_i;
  logic [21:0] mutant_q;

  `MUTANT_FIR u_mutant (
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

  // The script reads the mutant's delay lines through the original's. That holds as long as
  // they see the same pins whenever a port is enabled, which is asserted here with the outputs.
  always_comb begin
    assert (gold_valid == mutant_valid);
    assert (gold_first == mutant_first);
    assert (gold_keep == mutant_keep);
    assert (gold_i == mutant_i);
    assert (gold_q == mutant_q);
    assert (u_gold.u_line_a.u_macro.wen_in == u_mutant.u_line_a.u_macro.wen_in);
    assert (u_gold.u_line_a.u_macro.ren_in == u_mutant.u_line_a.u_macro.ren_in);
    assert (u_gold.g_line_b.u_line_b.u_macro.wen_in == u_mutant.g_line_b.u_line_b.u_macro.wen_in);
    assert (u_gold.g_line_b.u_line_b.u_macro.ren_in == u_mutant.g_line_b.u_line_b.u_macro.ren_in);
    if (u_gold.u_line_a.u_macro.wen_in) begin
      assert (u_gold.u_line_a.u_macro.waddr_in == u_mutant.u_line_a.u_macro.waddr_in);
      assert (u_gold.u_line_a.u_macro.wdata_in == u_mutant.u_line_a.u_macro.wdata_in);
    end
    if (u_gold.u_line_a.u_macro.ren_in) begin
      assert (u_gold.u_line_a.u_macro.raddr_in == u_mutant.u_line_a.u_macro.raddr_in);
    end
    if (u_gold.g_line_b.u_line_b.u_macro.wen_in) begin
      assert (u_gold.g_line_b.u_line_b.u_macro.waddr_in == u_mutant.g_line_b.u_line_b.u_macro.waddr_in);
      assert (u_gold.g_line_b.u_line_b.u_macro.wdata_in == u_mutant.g_line_b.u_line_b.u_macro.wdata_in);
    end
    if (u_gold.g_line_b.u_line_b.u_macro.ren_in) begin
      assert (u_gold.g_line_b.u_line_b.u_macro.raddr_in == u_mutant.g_line_b.u_line_b.u_macro.raddr_in);
    end
  end

endmodule
