// One FIR tap: radix-4 Booth multiplier shared by I and Q, result in carry-save form
module pfb_tap_mult (
  input  logic                clk,
  input  logic                select_i,
  input  logic [23:0]         sample,
  input  logic [15:0]         coef,
  output logic [29:0]         sum_row,
  output logic [29:0]         carry_row
);

  localparam int WIDTH = 30;

  logic signed [11:0] operand;
  logic [16:0]        coef_bits;
  logic [WIDTH-1:0]   rows [9];
  logic [WIDTH-1:0]   neg_row;
  logic [WIDTH-1:0]   level_1 [6];
  logic [WIDTH-1:0]   level_2 [4];
  logic [WIDTH-1:0]   level_3 [2];

  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                      input logic [WIDTH-1:0] b,
                                                      input logic [WIDTH-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  assign operand = select_i ? sample[11:0] : sample[23:12];
  assign coef_bits = {coef, 1'b0};

  // Booth rows. Each row holds digit x operand with its sign bit flipped, which
  // adds 2^12 and spares the sign extension. pfb_fir removes the sum of these
  // offsets with one constant. A negative digit inverts the row and adds its
  // one in neg_row.
  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic        neg;
    logic [12:0] magnitude;
    logic [12:0] signed_row;

    assign bits = coef_bits[2*digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b011) | (bits == 3'b100);
    assign neg = bits[2];
    assign magnitude = two ? {operand, 1'b0} : (one ? {operand[11], operand} : 13'd0);
    assign signed_row = magnitude ^ {13{neg}};
    assign rows[digit] = WIDTH'({~signed_row[12], signed_row[11:0]}) << (2 * digit);
    assign neg_row[2*digit] = neg;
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
