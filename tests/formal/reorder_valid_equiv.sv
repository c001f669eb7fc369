// Two frame reorders (REORDER) whose inputs agree only while in_valid is 1, clocked as in
// chn_part
module reorder_valid_equiv (
  input  logic               core_clk,
  input  logic               dp_enable,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_keep,
  input  logic signed [27:0] in_i,
  input  logic signed [27:0] in_q,
  input  logic               other_first,
  input  logic               other_keep,
  input  logic signed [27:0] other_i,
  input  logic signed [27:0] other_q
);

  always_comb begin
    if (in_valid) begin
      assume (other_first == in_first && other_keep == in_keep && other_i == in_i && other_q == in_q);
    end
  end

  logic dp_clk;

  clock_gate u_dp_gate (
    .clk      (core_clk),
    .enable   (dp_enable),
    .test_en  (test_mode),
    .gated_clk(dp_clk)
  );

  logic        gold_valid;
  logic        gold_wrap;
  logic [5:0]  gold_index;
  logic        gold_keep;
  logic [27:0] gold_i;
  logic [27:0] gold_q;

  `REORDER u_gold (
    .*,
    .clk       (dp_clk),
    .mem_clk   (core_clk),
    .mem_en    (dp_enable),
    .word_valid(gold_valid),
    .word_wrap (gold_wrap),
    .word_index(gold_index),
    .word_keep (gold_keep),
    .word_i    (gold_i),
    .word_q    (gold_q)
  );

  logic        other_valid;
  logic        other_wrap;
  logic [5:0]  other_index;
  logic        other_word_keep;
  logic [27:0] other_word_i;
  logic [27:0] other_word_q;

  `REORDER u_other (
    .*,
    .clk       (dp_clk),
    .mem_clk   (core_clk),
    .mem_en    (dp_enable),
    .in_first  (other_first),
    .in_keep   (other_keep),
    .in_i      (other_i),
    .in_q      (other_q),
    .word_valid(other_valid),
    .word_wrap (other_wrap),
    .word_index(other_index),
    .word_keep (other_word_keep),
    .word_i    (other_word_i),
    .word_q    (other_word_q)
  );

  // The script reads both register files through the first one. That holds as long as they see
  // the same pins whenever a port is enabled, which is asserted here with the words.
  always_comb begin
    assert (gold_valid == other_valid);
    assert (gold_wrap == other_wrap);
    assert (gold_index == other_index);
    assert (gold_keep == other_word_keep);
    assert (gold_i == other_word_i);
    assert (gold_q == other_word_q);
    assert (u_gold.u_frames.u_macro.wen_in == u_other.u_frames.u_macro.wen_in);
    if (u_gold.u_frames.u_macro.wen_in) begin
      assert (u_gold.u_frames.u_macro.waddr_in == u_other.u_frames.u_macro.waddr_in);
      assert (u_gold.u_frames.u_macro.wdata_in == u_other.u_frames.u_macro.wdata_in);
    end
    assert (u_gold.u_frames.u_macro.ren_in == u_other.u_frames.u_macro.ren_in);
    if (u_gold.u_frames.u_macro.ren_in) begin
      assert (u_gold.u_frames.u_macro.raddr_in == u_other.u_frames.u_macro.raddr_in);
    end
  end

endmodule
