// First FFT butterfly (span 32) with its feedback delay in the two-port register file.
// The stream carries I and Q of a sample in consecutive cycles. The delay is 64 cycles: a
// word {Q, I} is written once per slot and read back 30 slots later into a one-entry read
// register, so the delayed element meets the current one in a single adder cycle.
module fft_bf2i_sram (
  input  logic        clk,
  input  logic        mem_clk,
  input  logic        mem_en,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        frame_next,
  input  logic        keep_in,
  input  logic [21:0] in_data,
  input  logic        swap,
  output logic [22:0] out_data,
  output logic        frame_out_next,
  output logic        keep
);

  localparam int LATENCY = 65;

  logic [6:0] index;

  fft_frame_track #(
    .LATENCY(LATENCY)
  ) u_track (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame_next),
    .keep_in       (keep_in),
    .index         (index),
    .index_next    (),
    .live          (),
    .keep          (keep),
    .frame_out_next(frame_out_next)
  );

  logic        butterfly;
  logic        second;
  logic [22:0] data;
  logic [22:0] delayed;
  logic [22:0] sum;
  logic [22:0] difference;
  logic [22:0] feedback;
  logic [22:0] feedback_q;
  logic [22:0] feedback_i;
  logic [45:0] read_word;
  logic        access;
  logic [4:0]  pointer;

  assign butterfly = index[6];
  assign second = index[0];
  assign data = {in_data[21], in_data};

  // butterfly
  assign sum = delayed + data;
  assign difference = delayed - data;
  assign feedback = butterfly ? difference : data;

  // Output the delayed pair as (Q, I) when the next stage multiplies it by -j; I comes from the
  // read register in the second cycle, Q straight from the macro in the first.
  always_ff @(posedge clk) begin
    if (butterfly) begin
      out_data <= sum;
    end else if (swap & !second) begin
      out_data <= read_word[45:23];
    end else begin
      out_data <= delayed;
    end
  end

  // feedback write pair
  always_ff @(posedge clk) begin
    feedback_q <= feedback;
    feedback_i <= feedback_q;
  end

  // One read and one write per slot, on the edge where the pair is complete
  assign access = !second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 5'd0;
    end else if (access) begin
      pointer <= pointer + 5'd1;
    end
  end

  sram_2p_32x46 u_delay (
    .clk       (mem_clk),
    .test_mode (test_mode),
    .read_en   (mem_en & access),
    .read_addr (pointer + 5'd2),
    .read_data (read_word),
    .write_en  (mem_en & access),
    .write_addr(pointer),
    .write_data({feedback_q, feedback_i})
  );

  // read register: I field before the first cycle of a pair, then Q (or I again when swapped)
  always_ff @(posedge clk) begin
    if (second | swap) begin
      delayed <= read_word[22:0];
    end else begin
      delayed <= read_word[45:23];
    end
  end

endmodule
