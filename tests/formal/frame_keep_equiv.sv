// The frame tracker of fft64's second twiddle and the one of the stage behind it, original
// against a copy whose first tracker is the mutant (MUTANT_TRACK). In fft64 the twiddle's keep
// and frame_out_next go only to stage 5, whose tracker takes keep_in with frame_next.
module frame_keep_equiv (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_next,
  input  logic keep_in
);

  // fft_twiddle's latency, then fft_bf2i's with SPAN = 2
  localparam int TWIDDLE_LATENCY = 4;
  localparam int STAGE5_LATENCY = 5;

  logic [6:0] gold_index;
  logic [6:0] gold_index_next;
  logic       gold_live;
  logic       gold_keep;
  logic       gold_frame;
  logic [6:0] gold_stage5_index;
  logic [6:0] gold_stage5_index_next;
  logic       gold_stage5_live;
  logic       gold_stage5_keep;
  logic       gold_stage5_frame;

  fft_frame_track #(
    .LATENCY(TWIDDLE_LATENCY)
  ) u_gold_twiddle (
    .*,
    .frame_next    (frame_next),
    .keep_in       (keep_in),
    .index         (gold_index),
    .index_next    (gold_index_next),
    .live          (gold_live),
    .keep          (gold_keep),
    .frame_out_next(gold_frame)
  );

  fft_frame_track #(
    .LATENCY(STAGE5_LATENCY)
  ) u_gold_stage5 (
    .*,
    .frame_next    (gold_frame),
    .keep_in       (gold_keep),
    .index         (gold_stage5_index),
    .index_next    (gold_stage5_index_next),
    .live          (gold_stage5_live),
    .keep          (gold_stage5_keep),
    .frame_out_next(gold_stage5_frame)
  );

  logic [6:0] mutant_index;
  logic [6:0] mutant_index_next;
  logic       mutant_live;
  logic       mutant_keep;
  logic       mutant_frame;
  logic [6:0] mutant_stage5_index;
  logic [6:0] mutant_stage5_index_next;
  logic       mutant_stage5_live;
  logic       mutant_stage5_keep;
  logic       mutant_stage5_frame;

  `MUTANT_TRACK #(
    .LATENCY(TWIDDLE_LATENCY)
  ) u_mutant_twiddle (
    .*,
    .frame_next    (frame_next),
    .keep_in       (keep_in),
    .index         (mutant_index),
    .index_next    (mutant_index_next),
    .live          (mutant_live),
    .keep          (mutant_keep),
    .frame_out_next(mutant_frame)
  );

  fft_frame_track #(
    .LATENCY(STAGE5_LATENCY)
  ) u_mutant_stage5 (
    .*,
    .frame_next    (mutant_frame),
    .keep_in       (mutant_keep),
    .index         (mutant_stage5_index),
    .index_next    (mutant_stage5_index_next),
    .live          (mutant_stage5_live),
    .keep          (mutant_stage5_keep),
    .frame_out_next(mutant_stage5_frame)
  );

  // The twiddle's keep may differ, except where stage 5 takes it. Everything stage 5 passes on
  // must agree.
  always_comb begin
    assert (gold_index == mutant_index);
    assert (gold_index_next == mutant_index_next);
    assert (gold_live == mutant_live);
    assert (gold_frame == mutant_frame);
    if (gold_frame) begin
      assert (gold_keep == mutant_keep);
    end
    assert (gold_stage5_index == mutant_stage5_index);
    assert (gold_stage5_index_next == mutant_stage5_index_next);
    assert (gold_stage5_live == mutant_stage5_live);
    assert (gold_stage5_keep == mutant_stage5_keep);
    assert (gold_stage5_frame == mutant_stage5_frame);
  end

endmodule
