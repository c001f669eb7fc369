// Radix-2^2 first-type butterfly with a flop feedback delay.
// The stream carries I and Q of a sample in consecutive cycles, so a delay of SPAN samples is
// a shift register of 2*SPAN elements. One extra element at its end lets the stage hand a
// delayed pair out as (Q, I) when the next stage multiplies it by -j.
module fft_bf2i #(
  parameter int SPAN = 8,
  parameter int WIDTH = 24
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           frame_next,
  input  logic           keep_in,
  input  logic [WIDTH-1:0] in_data,
  input  logic           swap,
  output logic [WIDTH:0] out_data,
  output logic           frame_out_next,
  output logic           keep
);

  localparam int LENGTH = 2 * SPAN;
  localparam int LATENCY = LENGTH + 1;
  localparam int MODE_BIT = $clog2(SPAN) + 1;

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

  logic           butterfly;
  logic           second;
  logic [WIDTH:0] data;
  logic [WIDTH:0] delayed;
  logic [WIDTH:0] sum;
  logic [WIDTH:0] difference;
  logic [WIDTH:0] line [LENGTH + 1];

  assign butterfly = index[MODE_BIT];
  assign second = index[0];
  assign data = {in_data[WIDTH-1], in_data};
  assign delayed = line[LENGTH-1];

  // butterfly
  assign sum = delayed + data;
  assign difference = delayed - data;

  always_ff @(posedge clk) begin
    if (butterfly) begin
      out_data <= sum;
    end else if (swap & !second) begin
      out_data <= line[LENGTH-2];
    end else if (swap) begin
      out_data <= line[LENGTH];
    end else begin
      out_data <= delayed;
    end
  end

  // feedback delay
  always_ff @(posedge clk) begin
    line[0] <= butterfly ? difference : data;
    for (int n = 1; n <= LENGTH; n++) begin
      line[n] <= line[n-1];
    end
  end

endmodule
