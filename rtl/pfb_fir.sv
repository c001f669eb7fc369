// Commutator and 64-branch polyphase FIR of one feedline.
// Each sample is weighted with the taps of its branch together with the TAPS-1
// older samples of that branch, which two delay lines hold and which we write
// back shifted one cycle later. The history of the next branch is fetched in
// the second cycle of every slot, so it waits in a register when its sample
// arrives. Each tap has one Booth multiplier that takes I in the first cycle of
// the slot and Q in the second, and the products stay in carry-save form until
// the final adder.
module pfb_fir #(
  parameter int TAPS = degu_pkg::TAPS
) (
  input  logic                clk,
  input  logic                mem_clk,
  input  logic                mem_en,
  input  logic                test_mode,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_keep,
  input  logic signed [11:0]  in_i,
  input  logic signed [11:0]  in_q,
  input  logic [63:0]         coef_word,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_keep,
  output logic signed [21:0]  out_i,
  output logic signed [21:0]  out_q
);

  localparam int LATENCY = 5;
  localparam int STAGES = LATENCY - 1;
  localparam int HISTORY_BITS = 24 * (TAPS - 1);
  localparam int WIDTH = 30;

  // Rounding half of rnd_7 less the row offsets of the Booth taps (2^12 per
  // row, eight rows per tap), modulo 2^30.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(64 - TAPS * 4096 * 21845);

  // one 64-bit coefficient word holds at most four taps
  if (TAPS < 3 || TAPS > 4) begin : g_taps_check
    $error("pfb_fir: TAPS must be 3 or 4");
  end

  logic [5:0]                 branch;
  logic [STAGES:1]            valid_pipe;
  logic [STAGES:1]            first_pipe;
  logic [STAGES:1]            keep_pipe;
  logic [TAPS*16-1:0]         coef_operand;
  logic [23:0]                sample_operand;
  logic [HISTORY_BITS-1:0]    history;
  logic                       line_access;
  logic [63:0]                line_a_read;
  logic [63:0]                line_a_write;
  logic [WIDTH-1:0]           tap_sum [TAPS];
  logic [WIDTH-1:0]           tap_carry [TAPS];
  logic [WIDTH-1:0]           total_sum;
  logic [WIDTH-1:0]           total_carry;
  logic [15:0]                low_sum;
  logic [14:0]                high_sum;
  logic [14:0]                high_sum_carry;
  logic [WIDTH-1:0]           acc;
  logic signed [21:0]         clipped;
  logic signed [21:0]         held_i;

  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                      input logic [WIDTH-1:0] b,
                                                      input logic [WIDTH-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // branch counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch <= 6'd63;
    end else if (in_valid) begin
      branch <= in_first ? 6'd0 : branch + 6'd1;
    end
  end

  // sample control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[STAGES-1:1], in_first};
    keep_pipe <= {keep_pipe[STAGES-1:1], in_keep};
  end

  // Operand registers load every cycle. The inputs and the delay line outputs
  // hold for the whole slot, so these registers keep one sample for both the
  // I and the Q cycle.
  always_ff @(posedge clk) begin
    coef_operand <= coef_word[TAPS*16-1:0];
    sample_operand <= {in_q, in_i};
  end

  // Delay lines. The read fetches the branch after this one. A restart at
  // branch 0 after a partial frame therefore uses a wrong branch once, which
  // only spoils history from before the restart, and the window flush covers it.
  assign line_access = valid_pipe[1] & mem_en;
  assign line_a_write = {16'd0, history[23:0], sample_operand};

  sram_2p_64x64 u_line_a (
    .clk       (mem_clk),
    .test_mode (test_mode),
    .read_en   (line_access),
    .read_addr (branch + 6'd1),
    .read_data (line_a_read),
    .write_en  (line_access),
    .write_addr(branch),
    .write_data(line_a_write)
  );

  if (TAPS > 3) begin : g_line_b
    logic [63:0] line_b_read;
    logic [63:0] line_b_write;

    assign line_b_write = {40'd0, history[47:24]};

    sram_2p_64x64 u_line_b (
      .clk       (mem_clk),
      .test_mode (test_mode),
      .read_en   (line_access),
      .read_addr (branch + 6'd1),
      .read_data (line_b_read),
      .write_en  (line_access),
      .write_addr(branch),
      .write_data(line_b_write)
    );

    always_ff @(posedge clk) begin
      history <= {line_b_read[23:0], line_a_read[47:0]};
    end
  end else begin : g_no_line_b
    always_ff @(posedge clk) begin
      history <= line_a_read[47:0];
    end
  end

  // tap products
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [23:0] tap_sample;

    if (tap == 0) begin : g_newest
      assign tap_sample = sample_operand;
    end else begin : g_older
      assign tap_sample = history[24*tap-1 -: 24];
    end

    pfb_tap_mult u_mult (
      .clk      (clk),
      .select_i (valid_pipe[1]),
      .sample   (tap_sample),
      .coef     (coef_operand[16*tap +: 16]),
      .sum_row  (tap_sum[tap]),
      .carry_row(tap_carry[tap])
    );
  end

  // tap sum, carry-save
  if (TAPS > 3) begin : g_sum_four
    logic [WIDTH-1:0] level_1 [6];
    logic [WIDTH-1:0] level_2 [4];
    logic [WIDTH-1:0] level_3 [2];

    assign {level_1[1], level_1[0]} = compress(tap_sum[0], tap_carry[0], tap_sum[1]);
    assign {level_1[3], level_1[2]} = compress(tap_carry[1], tap_sum[2], tap_carry[2]);
    assign {level_1[5], level_1[4]} = compress(tap_sum[3], tap_carry[3], OFFSET);
    assign {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    assign {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
    assign {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);

    always_ff @(posedge clk) begin
      {total_carry, total_sum} <= compress(level_3[0], level_3[1], level_2[3]);
    end
  end else begin : g_sum_three
    logic [WIDTH-1:0] level_1 [4];
    logic [WIDTH-1:0] level_2 [2];
    logic [WIDTH-1:0] level_3 [2];

    assign {level_1[1], level_1[0]} = compress(tap_sum[0], tap_carry[0], tap_sum[1]);
    assign {level_1[3], level_1[2]} = compress(tap_carry[1], tap_sum[2], tap_carry[2]);
    assign {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    assign {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_1[3]);

    always_ff @(posedge clk) begin
      {total_carry, total_sum} <= compress(level_3[0], level_3[1], OFFSET);
    end
  end

  // Carry-select final adder. Rounding is already in the sum, so sat_22 of the
  // sum shifted by 7 only has to look at the two top bits.
  assign low_sum = {1'b0, total_sum[14:0]} + {1'b0, total_carry[14:0]};
  assign high_sum = total_sum[29:15] + total_carry[29:15];
  assign high_sum_carry = total_sum[29:15] + total_carry[29:15] + 15'd1;
  assign acc = {low_sum[15] ? high_sum_carry : high_sum, low_sum[14:0]};
  assign clipped = (acc[29] != acc[28]) ? {acc[29], {21{~acc[29]}}} : acc[28:7];

  // output
  always_ff @(posedge clk) begin
    held_i <= clipped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_pipe[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[STAGES]) begin
      out_first <= first_pipe[STAGES];
      out_keep <= keep_pipe[STAGES];
      out_i <= held_i;
      out_q <= clipped;
    end
  end

endmodule
