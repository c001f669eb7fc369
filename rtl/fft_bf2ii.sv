// Radix-2^2 second-type butterfly with a flop feedback delay.
// In the second half of each block the later element is multiplied by -j. The previous stage
// already delivers that pair as (Q, I), so only the sign remains: for the Q element the sum
// and the difference trade places. The stage tells the previous one which pairs to swap.
module fft_bf2ii #(
  parameter int SPAN = 4,
  parameter int WIDTH = 25
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           frame_next,
  input  logic           keep_in,
  input  logic [WIDTH-1:0] in_data,
  output logic           swap_previous,
  output logic [WIDTH:0] result,
  output logic [WIDTH:0] out_data,
  output logic           frame_out_next,
  output logic           keep
);

  localparam int LENGTH = 2 * SPAN;
  localparam int LATENCY = LENGTH + 1;
  localparam int MODE_BIT = $clog2(SPAN) + 1;

  logic [6:0] index;
  logic [6:0] index_next;

  fft_frame_track #(
    .LATENCY(LATENCY)
  ) u_track (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_next    (frame_next),
    .keep_in       (keep_in),
    .index         (index),
    .index_next    (index_next),
    .live          (),
    .keep          (keep),
    .frame_out_next(frame_out_next)
  );

  logic           butterfly;
  logic           negate;
  logic [WIDTH:0] data;
  logic [WIDTH:0] delayed;
  logic [WIDTH:0] sum;
  logic [WIDTH:0] difference;
  logic [WIDTH:0] line [LENGTH];

  assign butterfly = index[MODE_BIT];
  assign negate = index[MODE_BIT] & index[MODE_BIT+1] & index[0];
  assign data = {in_data[WIDTH-1], in_data};
  assign delayed = line[LENGTH-1];

  // rotated quarter of the element arriving next cycle
  assign swap_previous = index_next[MODE_BIT] & index_next[MODE_BIT+1];

  // butterfly
  assign sum = delayed + data;
  assign difference = delayed - data;

  always_comb begin
    if (!butterfly) begin
      result = delayed;
    end else if (negate) begin
      result = difference;
    end else begin
      result = sum;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= result;
  end

  // feedback delay
  always_ff @(posedge clk) begin
    if (!butterfly) begin
      line[0] <= data;
    end else if (negate) begin
      line[0] <= sum;
    end else begin
      line[0] <= difference;
    end
    for (int n = 1; n < LENGTH; n++) begin
      line[n] <= line[n-1];
    end
  end

endmodule
