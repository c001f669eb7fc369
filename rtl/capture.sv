// Capture buffers
//
// Buffer 0 records the elastic-buffer words of one partition while the lanes are aligned, buffer 1
// the valid output beats (all, or one channel). A trigger starts a buffer at once and the window
// opening starts it when its auto bit is set. Each stops when full or at the end of the window,
// and buffer 0 also when the alignment is lost. The control runs on its own gated clock. Only the
// word position within a frame stays on the ungated clock, so that an auto start can begin on the
// first word of a frame.
module capture (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // alignment and window
  input  logic                  lanes_aligned,
  input  logic                  released,
  input  logic                  window_active,
  input  logic                  window_opened,
  input  logic                  window_closed,

  // sources
  input  logic [3:0]            tap_valid,
  input  logic [3:0][63:0]      tap_word,
  input  logic                  beat_valid,
  input  logic [7:0]            beat_user,
  input  logic [63:0]           beat_data,

  // settings and commands
  input  logic [1:0]            cap0_part,
  input  logic                  cap0_auto,
  input  logic                  cap1_mode,
  input  logic                  cap1_auto,
  input  logic [7:0]            cap1_channel,
  input  logic                  cfg_write,
  input  logic                  trig0,
  input  logic                  trig1,

  // read-back
  input  logic                  rd_start,
  input  logic                  rd_buf,
  input  logic [7:0]            rd_addr,
  output logic                  rd_done,
  output logic                  rd_err,
  output logic [63:0]           rd_data,

  // status
  output logic [1:0]            busy,
  output logic [1:0]            done,
  output logic [8:0]            count0,
  output logic [8:0]            count1
);

  // word position within the input frame, 32 words a frame
  logic       tap_select;
  logic [4:0] word_index;
  logic       tap_seen;
  logic       tap_first;

  assign tap_select = tap_valid[cap0_part];

  always_ff @(posedge clk) begin
    if (!rst_n || !released) begin
      word_index <= 5'd0;
      tap_seen <= 1'b0;
      tap_first <= 1'b0;
    end else begin
      tap_seen <= tap_select;
      tap_first <= tap_select && (word_index == 5'd0);
      if (tap_select) begin
        word_index <= word_index + 5'd1;
      end
    end
  end

  // capture clock
  logic cap_clk;
  logic cap_clk_en;
  logic rec0;
  logic rec1;
  logic rd_issued;

  assign cap_clk_en = window_active || window_closed || rec0 || rec1 || trig0 || trig1
                    || cfg_write || rd_start || rd_issued || !rst_n;

  clock_gate u_cap_gate (
    .clk      (clk),
    .enable   (cap_clk_en),
    .test_en  (test_mode),
    .gated_clk(cap_clk)
  );

  // buffer 0 control
  logic [63:0] tap_data;
  logic        start0;
  logic        synced0;
  logic        window0;
  logic        close0;
  logic        stop0;
  logic        write0;
  logic        done0;

  assign start0 = (trig0 || (cap0_auto && window_opened)) && !rec0;
  assign stop0 = ((count0 != 9'd0) && !lanes_aligned)
               || ((close0 || (window0 && window_closed)) && tap_first);
  assign write0 = rec0 && lanes_aligned && tap_seen && (synced0 || tap_first) && !stop0;

  always_ff @(posedge cap_clk) begin
    tap_data <= tap_word[cap0_part];
  end

  always_ff @(posedge cap_clk) begin
    if (!rst_n) begin
      rec0 <= 1'b0;
      synced0 <= 1'b0;
      window0 <= 1'b0;
      close0 <= 1'b0;
      done0 <= 1'b0;
      count0 <= 9'd0;
    end else if (start0) begin
      rec0 <= 1'b1;
      synced0 <= trig0;
      window0 <= window_active;
      close0 <= 1'b0;
      done0 <= 1'b0;
      count0 <= 9'd0;
    end else if (rec0) begin
      if (window0 && window_closed) begin
        close0 <= 1'b1;
      end
      if (stop0) begin
        rec0 <= 1'b0;
        done0 <= 1'b1;
      end else if (write0) begin
        synced0 <= 1'b1;
        count0 <= count0 + 9'd1;
        if (count0 == 9'd255) begin
          rec0 <= 1'b0;
          done0 <= 1'b1;
        end
      end
    end
  end

  // buffer 1 control
  logic start1;
  logic stored1;
  logic prev_valid;
  logic match1;
  logic stop1;
  logic write1;
  logic done1;

  assign start1 = (trig1 || (cap1_auto && window_opened)) && !rec1;
  assign match1 = beat_valid && (!cap1_mode || (beat_user == cap1_channel));
  assign stop1 = stored1 && prev_valid && !beat_valid;
  assign write1 = rec1 && match1;

  always_ff @(posedge cap_clk) begin
    if (!rst_n) begin
      rec1 <= 1'b0;
      stored1 <= 1'b0;
      prev_valid <= 1'b0;
      done1 <= 1'b0;
      count1 <= 9'd0;
    end else begin
      prev_valid <= beat_valid;
      if (start1) begin
        rec1 <= 1'b1;
        stored1 <= 1'b0;
        done1 <= 1'b0;
        count1 <= 9'd0;
      end else if (rec1) begin
        if (stop1) begin
          rec1 <= 1'b0;
          done1 <= 1'b1;
        end else if (write1) begin
          stored1 <= 1'b1;
          count1 <= count1 + 9'd1;
          if (count1 == 9'd255) begin
            rec1 <= 1'b0;
            done1 <= 1'b1;
          end
        end
      end
    end
  end

  assign busy = {rec1, rec0};
  assign done = {done1, done0};

  // read-back, refused while the buffer records
  logic       rd_refused;
  logic       rd_buf_q;
  logic       mem0_read;
  logic       mem1_read;
  logic [63:0] mem0_data;
  logic [63:0] mem1_data;

  assign rd_refused = rd_buf ? rec1 : rec0;
  assign mem0_read = rd_start && !rd_buf && !rec0;
  assign mem1_read = rd_start && rd_buf && !rec1;

  always_ff @(posedge cap_clk) begin
    if (!rst_n) begin
      rd_issued <= 1'b0;
      rd_err <= 1'b0;
    end else begin
      rd_issued <= rd_start;
      if (rd_start) begin
        rd_err <= rd_refused;
      end
    end
  end

  always_ff @(posedge cap_clk) begin
    if (rd_start) begin
      rd_buf_q <= rd_buf;
    end
  end

  assign rd_done = rd_issued;
  assign rd_data = rd_buf_q ? mem1_data : mem0_data;

  // buffers
  sram_1p_256x64 u_buffer0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (write0 || mem0_read),
    .write_en  (write0),
    .addr      (write0 ? count0[7:0] : rd_addr),
    .write_data(tap_data),
    .read_data (mem0_data)
  );

  sram_1p_256x64 u_buffer1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (write1 || mem1_read),
    .write_en  (write1),
    .addr      (write1 ? count1[7:0] : rd_addr),
    .write_data(beat_data),
    .read_data (mem1_data)
  );

endmodule
