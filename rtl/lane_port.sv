// Lane input register at the west edge, on the lane's own clock
module lane_port (
  input  logic        lane_clk,
  input  logic [63:0] rx_data,
  input  logic [1:0]  rx_sync,
  output logic [63:0] lane_data,
  output logic [1:0]  lane_sync
);

  always_ff @(posedge lane_clk) begin
    lane_data <= rx_data;
    lane_sync <= rx_sync;
  end

endmodule
