// AXI4-Stream merge of the four partition outputs
//
// Every partition emits channel k of the same frame in the same cycle. We send feedlines 0 and 1
// as the even beat at once and hold feedlines 2 and 3 for the odd beat in the next cycle. TVALID
// and TLAST run on the ungated clock and drop as soon as the lanes are no longer aligned.
module out_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             lanes_aligned,
  input  logic             frame_kept,

  // partition outputs
  input  logic [3:0]       out_valid,
  input  logic [3:0]       out_last,
  input  logic [3:0][5:0]  out_channel,
  input  logic [3:0][31:0] out_data,

  // AXI4-Stream
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tuser,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast
);

  logic        even_beat;
  logic        stream_open;
  logic        odd_pending;
  logic        odd_last;
  logic [5:0]  odd_channel;
  logic [63:0] odd_data;

  assign even_beat = (&out_valid) && lanes_aligned && stream_open;

  // A new alignment can complete while frames from before the arm still drain out of the
  // partitions. We pass samples only once a kept frame of the current alignment has started to
  // enter the partitions, which is long after the last of the old frames has left.
  always_ff @(posedge clk) begin
    if (!rst_n || !lanes_aligned) begin
      stream_open <= 1'b0;
    end else if (frame_kept) begin
      stream_open <= 1'b1;
    end
  end

  // beat control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      odd_pending <= 1'b0;
      odd_last <= 1'b0;
    end else if (even_beat) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= 1'b0;
      odd_pending <= 1'b1;
      odd_last <= out_last[0];
    end else begin
      m_axis_tvalid <= odd_pending && lanes_aligned;
      m_axis_tlast <= odd_pending && lanes_aligned && odd_last;
      odd_pending <= 1'b0;
    end
  end

  // beat data, clocked only around valid samples
  logic merge_clk;
  logic merge_clk_en;

  assign merge_clk_en = (|out_valid) || odd_pending || !rst_n;

  clock_gate u_merge_gate (
    .clk      (clk),
    .enable   (merge_clk_en),
    .test_en  (test_mode),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (even_beat) begin
      m_axis_tdata <= {out_data[1], out_data[0]};
      odd_data <= {out_data[3], out_data[2]};
      odd_channel <= out_channel[0];
    end else if (odd_pending) begin
      m_axis_tdata <= odd_data;
    end
  end

  // TUSER is reset, so that no control output is unknown before the first beat.
  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 8'd0;
    end else if (even_beat) begin
      m_axis_tuser <= {2'b00, out_channel[0]};
    end else if (odd_pending) begin
      m_axis_tuser <= {2'b10, odd_channel};
    end
  end

endmodule
