// Frame reorder between the FFT and the equalizer.
// FFT outputs go to address {half, bitrev6(q)} of a two-port 128x64 register
// file, so each half holds one frame in bin order. Writing position 63 completes
// a frame and starts its read from the same half: bin 63 first in the next cycle,
// then bins 0 to 63 one every two cycles. The next frame is written into the
// other half meanwhile.
module frame_reorder (
  input  logic                clk,
  input  logic                mem_clk,
  input  logic                mem_en,
  input  logic                test_mode,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_keep,
  input  logic signed [27:0]  in_i,
  input  logic signed [27:0]  in_q,
  output logic                word_valid,
  output logic                word_wrap,
  output logic [5:0]          word_index,
  output logic                word_keep,
  output logic signed [27:0]  word_i,
  output logic signed [27:0]  word_q
);

  // in_valid of position 63 to word_valid of bin 0; bin k follows 2k cycles later
  localparam int LATENCY = 3;

  logic [5:0]  position;
  logic [5:0]  position_now;
  logic [5:0]  write_bin;
  logic        write_half;
  logic        half_now;
  logic        frame_done;
  logic        reading;
  logic [6:0]  step;
  logic        read_half;
  logic        frame_keep;
  logic        read_issue;
  logic        spare_read;
  logic [5:0]  read_bin;
  logic [63:0] write_data;
  logic [63:0] read_data;

  // write side
  assign position_now = in_first ? 6'd0 : position + 6'd1;
  assign half_now = in_first ? ~write_half : write_half;
  assign frame_done = in_valid & (position_now == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 6'd63;
      write_half <= 1'b1;
    end else if (in_valid) begin
      position <= position_now;
      write_half <= half_now;
    end
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bitrev
    assign write_bin[bit_index] = position_now[5 - bit_index];
  end

  assign write_data = {{4{in_q[27]}}, in_q, {4{in_i[27]}}, in_i};

  // read sequence: step 0 fetches bin 63, odd step 2k+1 fetches bin k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (frame_done) begin
      reading <= 1'b1;
    end else if (step == 7'd127) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      step <= 7'd0;
      read_half <= half_now;
      frame_keep <= in_keep;
    end else if (reading) begin
      step <= step + 7'd1;
    end
  end

  assign spare_read = step == 7'd0;
  assign read_issue = reading & (spare_read | step[0]);
  assign read_bin = spare_read ? 6'd63 : step[6:1];

  sram_2p_128x64 u_frames (
    .clk       (mem_clk),
    .test_mode (test_mode),
    .read_en   (read_issue & mem_en),
    .read_addr ({read_half, read_bin}),
    .read_data (read_data),
    .write_en  (in_valid & mem_en),
    .write_addr({half_now, write_bin}),
    .write_data(write_data)
  );

  // word stream to the equalizer, data straight from the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    word_wrap <= spare_read;
    word_index <= read_bin;
    word_keep <= frame_keep;
  end

  assign word_i = read_data[27:0];
  assign word_q = read_data[59:32];

endmodule
