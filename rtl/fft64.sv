// 64-point radix-2^2 single-path delay feedback FFT.
// Samples arrive one per two-cycle slot and are turned into a stream of I and Q in consecutive
// cycles, so every stage has one real adder pair and every register moves each cycle. Each
// stage tracks the frame position of its own input, which lets the delays drain the last frame
// while idle slots or the next frame follow. Output is in position order (bit-reversed bins).
module fft64 (
  input  logic        clk,
  input  logic        mem_clk,
  input  logic        mem_en,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_keep,
  input  logic [21:0] in_i,
  input  logic [21:0] in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_keep,
  output logic [27:0] out_i,
  output logic [27:0] out_q
);

  // in_valid of a sample to out_valid of the same position: one cycle into the stream, 65 + 33
  // through stages 1 and 2, 4 in the twiddle, 17 + 9, 4, 5 + 3, then the output register
  localparam int LATENCY = 142;

  // I in the first cycle of the slot, Q in the second
  logic [21:0] stream0;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stream0 <= in_i;
    end else begin
      stream0 <= in_q;
    end
  end

  // stage 1, span 32
  logic [22:0] stream1;
  logic        frame1;
  logic        keep1;
  logic        swap1;

  fft_bf2i_sram u_stage1 (
    .clk           (clk),
    .mem_clk       (mem_clk),
    .mem_en        (mem_en),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .frame_next    (in_valid & in_first),
    .keep_in       (in_keep),
    .in_data       (stream0),
    .swap          (swap1),
    .out_data      (stream1),
    .frame_out_next(frame1),
    .keep          (keep1)
  );

  // stage 2, span 16
  logic [23:0] stream2;
  logic        frame2;
  logic        keep2;

  fft_bf2ii #(
    .SPAN (16),
    .WIDTH(23)
  ) u_stage2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame1),
    .keep_in       (keep1),
    .in_data       (stream1),
    .swap_previous (swap1),
    .result        (),
    .out_data      (stream2),
    .frame_out_next(frame2),
    .keep          (keep2)
  );

  // twiddle after stage pair 1
  logic [23:0] stream3;
  logic        frame3;
  logic        keep3;

  fft_twiddle #(
    .BLOCK(64),
    .WIDTH(24)
  ) u_twiddle1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame2),
    .keep_in       (keep2),
    .in_data       (stream2),
    .out_data      (stream3),
    .frame_out_next(frame3),
    .keep          (keep3)
  );

  // stage 3, span 8
  logic [24:0] stream4;
  logic        frame4;
  logic        keep4;
  logic        swap4;

  fft_bf2i #(
    .SPAN (8),
    .WIDTH(24)
  ) u_stage3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame3),
    .keep_in       (keep3),
    .in_data       (stream3),
    .swap          (swap4),
    .out_data      (stream4),
    .frame_out_next(frame4),
    .keep          (keep4)
  );

  // stage 4, span 4
  logic [25:0] stream5;
  logic        frame5;
  logic        keep5;

  fft_bf2ii #(
    .SPAN (4),
    .WIDTH(25)
  ) u_stage4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame4),
    .keep_in       (keep4),
    .in_data       (stream4),
    .swap_previous (swap4),
    .result        (),
    .out_data      (stream5),
    .frame_out_next(frame5),
    .keep          (keep5)
  );

  // twiddle after stage pair 2
  logic [25:0] stream6;
  logic        frame6;
  logic        keep6;

  fft_twiddle #(
    .BLOCK(16),
    .WIDTH(26)
  ) u_twiddle2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame5),
    .keep_in       (keep5),
    .in_data       (stream5),
    .out_data      (stream6),
    .frame_out_next(frame6),
    .keep          (keep6)
  );

  // stage 5, span 2
  logic [26:0] stream7;
  logic        frame7;
  logic        keep7;
  logic        swap7;

  fft_bf2i #(
    .SPAN (2),
    .WIDTH(26)
  ) u_stage5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame6),
    .keep_in       (keep6),
    .in_data       (stream6),
    .swap          (swap7),
    .out_data      (stream7),
    .frame_out_next(frame7),
    .keep          (keep7)
  );

  // stage 6, span 1
  logic [27:0] result8;
  logic [27:0] stream8;
  logic        frame8;
  logic        keep8;

  fft_bf2ii #(
    .SPAN (1),
    .WIDTH(27)
  ) u_stage6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame7),
    .keep_in       (keep7),
    .in_data       (stream7),
    .swap_previous (swap7),
    .result        (result8),
    .out_data      (stream8),
    .frame_out_next(frame8),
    .keep          (keep8)
  );

  // output position of the I element in the stage 6 register
  logic [6:0] out_index;
  logic       out_live;
  logic       out_frame_keep;

  fft_frame_track #(
    .LATENCY(1)
  ) u_out_track (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame8),
    .keep_in       (keep8),
    .index         (out_index),
    .index_next    (),
    .live          (out_live),
    .keep          (out_frame_keep),
    .frame_out_next()
  );

  // Output registers load I from the stage 6 register and Q from its adder, on their own gate,
  // once per slot, so the pair holds for both cycles of the slot.
  logic load;
  logic out_clk;

  assign load = !out_index[0];

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   (load | !rst_n),
    .test_en  (test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_i <= stream8;
    out_q <= result8;
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_keep <= 1'b0;
    end else begin
      out_first <= out_live & (out_index == 7'd0);
      out_keep <= out_frame_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_live & load;
    end
  end

endmodule
