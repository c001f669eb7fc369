// Twiddle multiplier between FFT stage pairs.
// One dot product A * alpha + B * beta per cycle serves the real part in the cycle after I and
// Q of a sample have arrived and the imaginary part in the next, so the complex multiply costs
// two real multipliers. The 16 Booth rows are reduced to carry-save form in one cycle, and the
// carry-propagate add with rnd_14 and saturation is split over the next two.
module fft_twiddle #(
  parameter int BLOCK = 64,
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_next,
  input  logic             keep_in,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data,
  output logic             frame_out_next,
  output logic             keep
);

  localparam int LATENCY = 4;
  localparam int ROW = WIDTH + 1;
  localparam int PRODUCT = WIDTH + 15;
  localparam int SPLIT = 21;
  localparam int TERMS = 18;

  // Rounding half plus the sign-extension constants of the 16 rows, each row being stored
  // with an inverted sign bit
  function automatic logic [PRODUCT-1:0] row_offset();
    logic [PRODUCT-1:0] total;
    total = PRODUCT'(1) << 13;
    for (int i = 0; i < 8; i++) begin
      total = total - (PRODUCT'(1) << (ROW + 2 * i));
    end
    return total;
  endfunction

  function automatic logic [ROW-1:0] booth_row(input logic [WIDTH-1:0] operand, input logic [2:0] digit);
    logic [ROW-1:0] magnitude;
    magnitude = ({ROW{digit[0]}} & {operand[WIDTH-1], operand}) | ({ROW{digit[1]}} & {operand, 1'b0});
    return magnitude ^ {ROW{digit[2]}};
  endfunction

  function automatic logic [PRODUCT-1:0] negative_ones(input logic [23:0] digits);
    logic [PRODUCT-1:0] ones;
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones[2*i] = digits[3*i+2];
    end
    return ones;
  endfunction

  // carry-save adder: {carry, sum}
  function automatic logic [2*PRODUCT-1:0] compress(input logic [PRODUCT-1:0] a, input logic [PRODUCT-1:0] b,
                                                    input logic [PRODUCT-1:0] c);
    logic [PRODUCT-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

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

  // operands: A = zr, B = zi for the real part, then A = zi, B = zr for the imaginary part
  logic [WIDTH-1:0] data_d1;
  logic [WIDTH-1:0] data_d2;
  logic [23:0]      cosine_next;
  logic [23:0]      sine_next;
  logic [23:0]      cosine_digits;
  logic [23:0]      sine_digits;
  logic             real_part;
  logic [WIDTH-1:0] operand_a;
  logic [WIDTH-1:0] operand_b;

  always_ff @(posedge clk) begin
    data_d1 <= in_data;
    data_d2 <= data_d1;
  end

  fft_twiddle_rom #(
    .BLOCK(BLOCK)
  ) u_rom (
    .position     (index[6:1]),
    .imaginary    (index[0]),
    .cosine_digits(cosine_next),
    .sine_digits  (sine_next)
  );

  always_ff @(posedge clk) begin
    cosine_digits <= cosine_next;
    sine_digits <= sine_next;
  end

  assign real_part = index[0];
  assign operand_a = data_d1;
  assign operand_b = real_part ? in_data : data_d2;

  // partial products, carry-save reduction 18 -> 12 -> 8 -> 6 -> 4 -> 3 -> 2
  logic [PRODUCT-1:0] terms [TERMS];
  logic [PRODUCT-1:0] level1 [12];
  logic [PRODUCT-1:0] level2 [8];
  logic [PRODUCT-1:0] level3 [6];
  logic [PRODUCT-1:0] level4 [4];
  logic [PRODUCT-1:0] level5 [3];
  logic [PRODUCT-1:0] sum_m1;
  logic [PRODUCT-1:0] carry_m1;

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [ROW-1:0] row_a;
    logic [ROW-1:0] row_b;

    assign row_a = booth_row(operand_a, cosine_digits[3*i +: 3]);
    assign row_b = booth_row(operand_b, sine_digits[3*i +: 3]);
    assign terms[2*i] = PRODUCT'({!row_a[ROW-1], row_a[ROW-2:0]}) << (2 * i);
    assign terms[2*i+1] = PRODUCT'({!row_b[ROW-1], row_b[ROW-2:0]}) << (2 * i);
  end

  // the +1 that completes each inverted row, at its lowest bit
  assign terms[16] = row_offset() | negative_ones(cosine_digits);
  assign terms[17] = negative_ones(sine_digits);

  for (genvar n = 0; n < 6; n++) begin : g_level1
    assign {level1[2*n+1], level1[2*n]} = compress(terms[3*n], terms[3*n+1], terms[3*n+2]);
  end

  for (genvar n = 0; n < 4; n++) begin : g_level2
    assign {level2[2*n+1], level2[2*n]} = compress(level1[3*n], level1[3*n+1], level1[3*n+2]);
  end

  for (genvar n = 0; n < 2; n++) begin : g_level3
    assign {level3[2*n+1], level3[2*n]} = compress(level2[3*n], level2[3*n+1], level2[3*n+2]);
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar n = 0; n < 2; n++) begin : g_level4
    assign {level4[2*n+1], level4[2*n]} = compress(level3[3*n], level3[3*n+1], level3[3*n+2]);
  end

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];
  assign {carry_m1, sum_m1} = compress(level5[0], level5[1], level5[2]);

  // carry-save pair
  logic [PRODUCT-1:0] sum_m2;
  logic [PRODUCT-1:0] carry_m2;

  always_ff @(posedge clk) begin
    sum_m2 <= sum_m1;
    carry_m2 <= carry_m1;
  end

  // lower carry-propagate add; bits below 14 only feed the rounding carry
  logic [SPLIT:0]           low_sum;
  logic [SPLIT:14]          low_m3;
  logic [PRODUCT-1:SPLIT]   sum_m3;
  logic [PRODUCT-1:SPLIT]   carry_m3;

  assign low_sum = {1'b0, sum_m2[SPLIT-1:0]} + {1'b0, carry_m2[SPLIT-1:0]};

  always_ff @(posedge clk) begin
    low_m3 <= low_sum[SPLIT:14];
    sum_m3 <= sum_m2[PRODUCT-1:SPLIT];
    carry_m3 <= carry_m2[PRODUCT-1:SPLIT];
  end

  // upper add and saturation to WIDTH bits
  logic [PRODUCT:SPLIT] high_sum;
  logic [WIDTH:0]       rounded;

  // the lower carry enters as a doubled extra bit below the operands
  assign high_sum = {sum_m3, low_m3[SPLIT]} + {carry_m3, low_m3[SPLIT]};
  assign rounded = {high_sum[PRODUCT:SPLIT+1], low_m3[SPLIT-1:14]};

  always_ff @(posedge clk) begin
    if (rounded[WIDTH] != rounded[WIDTH-1]) begin
      out_data <= {rounded[WIDTH], {(WIDTH - 1){!rounded[WIDTH]}}};
    end else begin
      out_data <= rounded[WIDTH-1:0];
    end
  end

endmodule
