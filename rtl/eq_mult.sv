// One equalizer multiplier: Booth-coded coefficient times a 28-bit sample, result in carry-save form
module eq_mult (
  input  logic                clk,
  input  logic [7:0]          digit_one,
  input  logic [7:0]          digit_two,
  input  logic [7:0]          digit_neg,
  input  logic signed [27:0]  data,
  output logic [45:0]         sum_row,
  output logic [45:0]         carry_row
);

  localparam int WIDTH = 46;

  logic [WIDTH-1:0] rows [9];
  logic [WIDTH-1:0] neg_row;
  logic [WIDTH-1:0] level_1 [6];
  logic [WIDTH-1:0] level_2 [4];
  logic [WIDTH-1:0] level_3 [2];

  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                      input logic [WIDTH-1:0] b,
                                                      input logic [WIDTH-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Booth rows with the sign bit flipped (an offset of 2^28 per row, removed
  // by leak_eq) and the ones of negative digits in neg_row.
  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [28:0] magnitude;
    logic [28:0] signed_row;

    assign magnitude = digit_two[digit] ? {data, 1'b0}
                     : (digit_one[digit] ? {data[27], data} : 29'd0);
    assign signed_row = magnitude ^ {29{digit_neg[digit]}};
    assign rows[digit] = WIDTH'({~signed_row[28], signed_row[27:0]}) << (2 * digit);
    assign neg_row[2*digit] = digit_neg[digit];
    assign neg_row[2*digit+1] = 1'b0;
  end

  assign neg_row[WIDTH-1:16] = '0;
  assign rows[8] = neg_row;

  // carry-save tree
  assign {level_1[1], level_1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level_1[3], level_1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level_1[5], level_1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
  assign {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
  assign {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);

  always_ff @(posedge clk) begin
    {carry_row, sum_row} <= compress(level_3[0], level_3[1], level_2[3]);
  end

endmodule
