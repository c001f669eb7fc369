// Twiddle factors W64^e as radix-4 Booth digits, by position in the frame
module fft_twiddle_rom #(
  parameter int BLOCK = 64
) (
  input  logic [5:0]  position,
  input  logic        imaginary,
  output logic [23:0] cosine_digits,
  output logic [23:0] sine_digits
);

  // c = floor(16384 cos(2 pi e / 64) + 0.5) and s = floor(16384 sin(2 pi e / 64) + 0.5), e = 0..15
  function automatic logic [29:0] first_quadrant(input logic [3:0] e);
    case (e)
      4'd0: return {15'd16384, 15'd0};
      4'd1: return {15'd16305, 15'd1606};
      4'd2: return {15'd16069, 15'd3196};
      4'd3: return {15'd15679, 15'd4756};
      4'd4: return {15'd15137, 15'd6270};
      4'd5: return {15'd14449, 15'd7723};
      4'd6: return {15'd13623, 15'd9102};
      4'd7: return {15'd12665, 15'd10394};
      4'd8: return {15'd11585, 15'd11585};
      4'd9: return {15'd10394, 15'd12665};
      4'd10: return {15'd9102, 15'd13623};
      4'd11: return {15'd7723, 15'd14449};
      4'd12: return {15'd6270, 15'd15137};
      4'd13: return {15'd4756, 15'd15679};
      4'd14: return {15'd3196, 15'd16069};
      default: return {15'd1606, 15'd16305};
    endcase
  endfunction

  // Digit i is {negative, double, single}: the value -2 b[2i+1] + b[2i] + b[2i-1] of the 16-bit word
  function automatic logic [23:0] booth(input logic [15:0] value);
    logic [16:0] bits;
    logic [23:0] digits;
    bits = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      digits[3*i+2] = bits[2*i+2] & !(bits[2*i+1] & bits[2*i]);
      digits[3*i+1] = (bits[2*i+2] & !bits[2*i+1] & !bits[2*i]) | (!bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      digits[3*i] = bits[2*i+1] ^ bits[2*i];
    end
    return digits;
  endfunction

  function automatic logic [23:0] negate(input logic [23:0] digits, input logic flip);
    logic [23:0] result;
    result = digits;
    for (int i = 0; i < 8; i++) begin
      result[3*i+2] = digits[3*i+2] ^ flip;
    end
    return result;
  endfunction

  logic [1:0]  column;
  logic [3:0]  offset;
  logic [5:0]  exponent;
  logic [29:0] magnitudes;
  logic [23:0] cosine_booth;
  logic [23:0] sine_booth;
  logic        cosine_negative;
  logic        sine_negative;

  // exponent (64 / BLOCK) p r(c) at position q = (BLOCK / 4) c + p, with r = 0, 2, 1, 3
  assign column = (BLOCK == 64) ? position[5:4] : position[3:2];
  assign offset = (BLOCK == 64) ? position[3:0] : {2'b00, position[1:0]};
  assign exponent = 6'(offset * {column[0], column[1]} * (64 / BLOCK));

  // First-quadrant magnitudes, then W64^(e + 16) = -j W64^e: quadrants 1 and 3 swap cosine
  // and sine, and a negative factor changes the sign of every digit.
  assign magnitudes = first_quadrant(exponent[3:0]);
  assign cosine_booth = booth({1'b0, magnitudes[29:15]});
  assign sine_booth = booth({1'b0, magnitudes[14:0]});
  assign cosine_negative = exponent[5] ^ exponent[4];

  // d = -16384 sin is negative in quadrants 0 and 1, and the real part takes -d
  assign sine_negative = !exponent[5] ^ !imaginary;

  assign cosine_digits = negate(exponent[4] ? sine_booth : cosine_booth, cosine_negative);
  assign sine_digits = negate(exponent[4] ? cosine_booth : sine_booth, sine_negative);

endmodule
