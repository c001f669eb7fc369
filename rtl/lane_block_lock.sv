// Block lock on the 66-bit sync headers
//
// We count good headers (01 or 10) in a row while unlocked and lock after 64. While locked we
// count bad headers in windows of 64; the 16th bad one in a window drops lock at once and
// restarts the good count. The PHY delivers aligned blocks, so there is no slip.
module lane_block_lock (
  input  logic clk,
  input  logic rst_n,
  input  logic header_valid,
  output logic locked
);

  logic [5:0] header_count;
  logic [3:0] invalid_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      header_count <= '0;
      invalid_count <= '0;
    end else if (!locked) begin
      if (!header_valid) begin
        header_count <= '0;
      end else if (header_count == 6'd63) begin
        locked <= 1'b1;
        header_count <= '0;
      end else begin
        header_count <= header_count + 6'd1;
      end
    end else begin
      if (!header_valid && invalid_count == 4'd15) begin
        locked <= 1'b0;
        header_count <= '0;
        invalid_count <= '0;
      end else if (header_count == 6'd63) begin
        header_count <= '0;
        invalid_count <= '0;
      end else begin
        header_count <= header_count + 6'd1;
        invalid_count <= invalid_count + {3'd0, !header_valid};
      end
    end
  end

endmodule
