// Adjacent-channel leakage equalizer: y[k] = x[k] - a[k] x[k-1] - b[k] x[k+1].
// Words come from frame_reorder as x[63], x[0], ..., x[63] of each frame.
// Output k is computed once x[k+1] has arrived, and channel 63 follows one slot
// later with the held x[0]. Four Booth multipliers take the I products in the
// first cycle of a slot and the Q products in the second, and the sum stays in
// carry-save form up to one final adder.
module leak_eq (
  input  logic                clk,
  input  logic                mem_clk,
  input  logic                mem_en,
  input  logic                test_mode,
  input  logic                rst_n,
  input  logic                word_valid,
  input  logic                word_wrap,
  input  logic [5:0]          word_index,
  input  logic                word_keep,
  input  logic signed [27:0]  word_i,
  input  logic signed [27:0]  word_q,
  input  logic                eq_wr_en,
  input  logic [6:0]          eq_wr_addr,
  input  logic [63:0]         eq_wr_data,
  input  logic                eq_bank,
  output logic                eq_bank_active,
  output logic                out_valid,
  output logic                out_last,
  output logic                out_keep,
  output logic [5:0]          out_channel,
  output logic signed [15:0]  out_i,
  output logic signed [15:0]  out_q
);

  // word_valid of x[k+1] to out_valid of y[k]; y[63] follows y[62] by one slot
  localparam int LATENCY = 7;
  localparam int STAGES = LATENCY - 1;
  localparam int WIDTH = 46;

  // Rounding half of rnd_27, less the offsets of the biased rows: 2^42 for the
  // x[k] 2^15 row and 2^28 for each of the 32 Booth rows. Modulo 2^46.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(64'sd67108864 - 64'sd4398046511104
                                               - 64'sd4 * 64'sd268435456 * 64'sd21845);

  logic                       regular;
  logic [55:0]                wrap_word;
  logic [55:0]                next_word;
  logic [55:0]                current_word;
  logic [55:0]                previous_word;
  logic [55:0]                first_word;
  logic                       next_keep;
  logic                       frame_keep;
  logic                       regular_d1;
  logic                       regular_d2;
  logic [5:0]                 index_d1;
  logic [5:0]                 index_d2;
  logic                       last_d1;
  logic                       last_d2;
  logic                       frame_start;
  logic                       window_shift;

  logic                       read_req;
  logic [5:0]                 read_channel;
  logic                       frame_boundary;
  logic [63:0]                coef_data;

  logic [STAGES:1]            slot_valid;
  logic [5:0]                 slot_channel [1:STAGES];
  logic [STAGES:2]            slot_keep;
  logic                       slot_wrap_1;
  logic                       slot_wrap_2;

  logic                       select_i;
  logic [55:0]                neighbour;
  logic [2:0][7:0]            booth_a_re;
  logic [2:0][7:0]            booth_a_im;
  logic [2:0][7:0]            booth_b_re;
  logic [2:0][7:0]            booth_b_im;
  logic [2:0][7:0]            digits_a_re;
  logic [2:0][7:0]            digits_a_im;
  logic [2:0][7:0]            digits_b_re;
  logic [2:0][7:0]            digits_b_im;
  logic signed [27:0]         data_a_re;
  logic signed [27:0]         data_a_im;
  logic signed [27:0]         data_b_re;
  logic signed [27:0]         data_b_im;
  logic signed [27:0]         center;

  logic [WIDTH-1:0]           product_sum [4];
  logic [WIDTH-1:0]           product_carry [4];
  logic signed [27:0]         center_d1;
  logic [WIDTH-1:0]           center_row;
  logic [WIDTH-1:0]           level_1 [7];
  logic [WIDTH-1:0]           level_2 [4];
  logic [WIDTH-1:0]           level_3 [2];
  logic [WIDTH-1:0]           level_4 [2];
  logic [WIDTH-1:0]           total_sum;
  logic [WIDTH-1:0]           total_carry;
  logic [27:0]                low_sum;
  logic [18:0]                high_sum;
  logic [18:0]                high_sum_carry;
  logic [18:0]                scaled;
  logic                       in_range;
  logic signed [15:0]         clipped;
  logic signed [15:0]         held_i;

  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                      input logic [WIDTH-1:0] b,
                                                      input logic [WIDTH-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth digits {neg, two, one} of a 16-bit coefficient. Setting
  // negate flips every digit sign, which multiplies by -value.
  function automatic logic [2:0][7:0] booth(input logic [15:0] value, input logic negate);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      booth[0][digit] = bits[2*digit+1] ^ bits[2*digit];
      booth[1][digit] = (bits[2*digit +: 3] == 3'b011) | (bits[2*digit +: 3] == 3'b100);
      booth[2][digit] = bits[2*digit+2] ^ negate;
    end
  endfunction

  // word window
  assign regular = word_valid & ~word_wrap;

  always_ff @(posedge clk) begin
    if (word_valid & word_wrap) begin
      wrap_word <= {word_q, word_i};
    end
    if (regular) begin
      next_word <= {word_q, word_i};
      next_keep <= word_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regular_d1 <= 1'b0;
      regular_d2 <= 1'b0;
      last_d1 <= 1'b0;
      last_d2 <= 1'b0;
    end else begin
      regular_d1 <= regular;
      regular_d2 <= regular_d1;
      last_d1 <= regular & (word_index == 6'd63);
      last_d2 <= last_d1;
    end
  end

  always_ff @(posedge clk) begin
    index_d1 <= word_index;
    index_d2 <= index_d1;
  end

  // The new frame's x[63] and x[0] enter the window at the end of the slot in
  // which channel 63 of the previous frame still uses the old words.
  assign frame_start = regular_d2 & (index_d2 == 6'd0);
  assign window_shift = regular_d2 & (index_d2 != 6'd0);

  always_ff @(posedge clk) begin
    if (frame_start) begin
      previous_word <= wrap_word;
      current_word <= next_word;
      first_word <= next_word;
      frame_keep <= next_keep;
    end else if (window_shift) begin
      previous_word <= current_word;
      current_word <= next_word;
    end
  end

  // coefficient reads, one cycle ahead of each slot
  assign read_req = (regular & (word_index != 6'd0)) | last_d2;
  assign read_channel = last_d2 ? 6'd63 : word_index - 6'd1;

  // The active bank may change when x[0] of a frame arrives. Channel 63 of the
  // previous frame is read in that cycle and channel 0 two cycles later.
  assign frame_boundary = regular & (word_index == 6'd0);

  eq_coef_port u_coef_port (
    .mem_clk       (mem_clk),
    .mem_en        (mem_en),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .read_req      (read_req),
    .read_channel  (read_channel),
    .frame_boundary(frame_boundary),
    .eq_wr_en      (eq_wr_en),
    .eq_wr_addr    (eq_wr_addr),
    .eq_wr_data    (eq_wr_data),
    .eq_bank       (eq_bank),
    .read_data     (coef_data),
    .bank_active   (eq_bank_active)
  );

  // slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[STAGES-1:1], read_req};
    end
  end

  always_ff @(posedge clk) begin
    slot_channel[1] <= read_channel;
    slot_keep[2] <= frame_keep;
    slot_wrap_1 <= last_d2;
    slot_wrap_2 <= slot_wrap_1;
    for (int stage = 2; stage <= STAGES; stage++) begin
      slot_channel[stage] <= slot_channel[stage - 1];
    end
    for (int stage = 3; stage <= STAGES; stage++) begin
      slot_keep[stage] <= slot_keep[stage - 1];
    end
  end

  // Operand registers: I products in the first cycle of the slot, Q in the
  // second. The I sum takes -a_re p_i + a_im p_q - b_re n_i + b_im n_q, and the
  // Q sum -a_re p_q - a_im p_i - b_re n_q - b_im n_i (p = x[k-1], n = x[k+1]).
  assign select_i = slot_valid[1];
  assign neighbour = (slot_wrap_1 | slot_wrap_2) ? first_word : next_word;

  assign booth_a_re = booth(coef_data[15:0], 1'b1);
  assign booth_a_im = booth(coef_data[31:16], ~select_i);
  assign booth_b_re = booth(coef_data[47:32], 1'b1);
  assign booth_b_im = booth(coef_data[63:48], ~select_i);

  always_ff @(posedge clk) begin
    data_a_re <= select_i ? previous_word[27:0] : previous_word[55:28];
    data_a_im <= select_i ? previous_word[55:28] : previous_word[27:0];
    data_b_re <= select_i ? neighbour[27:0] : neighbour[55:28];
    data_b_im <= select_i ? neighbour[55:28] : neighbour[27:0];
    center <= select_i ? current_word[27:0] : current_word[55:28];
    digits_a_re <= booth_a_re;
    digits_a_im <= booth_a_im;
    digits_b_re <= booth_b_re;
    digits_b_im <= booth_b_im;
  end

  // products
  eq_mult u_mult_a_re (
    .clk      (clk),
    .digit_one(digits_a_re[0]),
    .digit_two(digits_a_re[1]),
    .digit_neg(digits_a_re[2]),
    .data     (data_a_re),
    .sum_row  (product_sum[0]),
    .carry_row(product_carry[0])
  );

  eq_mult u_mult_a_im (
    .clk      (clk),
    .digit_one(digits_a_im[0]),
    .digit_two(digits_a_im[1]),
    .digit_neg(digits_a_im[2]),
    .data     (data_a_im),
    .sum_row  (product_sum[1]),
    .carry_row(product_carry[1])
  );

  eq_mult u_mult_b_re (
    .clk      (clk),
    .digit_one(digits_b_re[0]),
    .digit_two(digits_b_re[1]),
    .digit_neg(digits_b_re[2]),
    .data     (data_b_re),
    .sum_row  (product_sum[2]),
    .carry_row(product_carry[2])
  );

  eq_mult u_mult_b_im (
    .clk      (clk),
    .digit_one(digits_b_im[0]),
    .digit_two(digits_b_im[1]),
    .digit_neg(digits_b_im[2]),
    .data     (data_b_im),
    .sum_row  (product_sum[3]),
    .carry_row(product_carry[3])
  );

  always_ff @(posedge clk) begin
    center_d1 <= center;
  end

  // product sum, carry-save; x[k] enters with its sign bit flipped
  assign center_row = WIDTH'({~center_d1[27], center_d1[26:0]}) << 15;

  assign {level_1[1], level_1[0]} = compress(product_sum[0], product_carry[0], product_sum[1]);
  assign {level_1[3], level_1[2]} = compress(product_carry[1], product_sum[2], product_carry[2]);
  assign {level_1[5], level_1[4]} = compress(product_sum[3], product_carry[3], center_row);
  assign level_1[6] = OFFSET;
  assign {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
  assign {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
  assign {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
  assign {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_2[3]);

  always_ff @(posedge clk) begin
    {total_carry, total_sum} <= compress(level_4[0], level_4[1], level_1[6]);
  end

  // Only bits 45:27 of the sum are kept. The low 27 bits give the carry, which
  // selects between the two upper sums.
  assign low_sum = {1'b0, total_sum[26:0]} + {1'b0, total_carry[26:0]};
  assign high_sum = total_sum[45:27] + total_carry[45:27];
  assign high_sum_carry = total_sum[45:27] + total_carry[45:27] + 19'd1;

  always_ff @(posedge clk) begin
    scaled <= low_sum[27] ? high_sum_carry : high_sum;
  end

  // saturation
  assign in_range = scaled[18:15] == {4{scaled[18]}};
  assign clipped = in_range ? scaled[15:0] : {scaled[18], {15{~scaled[18]}}};

  always_ff @(posedge clk) begin
    held_i <= clipped;
  end

  // output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot_valid[STAGES] & slot_keep[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[STAGES]) begin
      out_i <= held_i;
      out_q <= clipped;
      out_channel <= slot_channel[STAGES];
      out_last <= slot_channel[STAGES] == 6'd63;
      out_keep <= slot_keep[STAGES];
    end
  end

endmodule
