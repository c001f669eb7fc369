// Element index of the frame at one FFT stage input
module fft_frame_track #(
  parameter int LATENCY = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_next,
  input  logic       keep_in,
  output logic [6:0] index,
  output logic [6:0] index_next,
  output logic       live,
  output logic       keep,
  output logic       frame_out_next
);

  // The index runs on through idle slots so that the stage keeps its slot phase and drains its delay
  assign index_next = frame_next ? 7'd0 : index + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 7'd0;
      live <= 1'b0;
      keep <= 1'b0;
    end else begin
      index <= index_next;
      live <= frame_next | (live & (index != 7'd127));
      if (frame_next) begin
        keep <= keep_in;
      end
    end
  end

  // element 0 reaches the stage output register on the next edge
  assign frame_out_next = live & (index == 7'(LATENCY - 1));

endmodule
