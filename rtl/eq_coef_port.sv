// Equalizer coefficient memory with its write hold and active-bank bit, on the ungated clock
module eq_coef_port (
  input  logic         mem_clk,
  input  logic         mem_en,
  input  logic         test_mode,
  input  logic         rst_n,
  input  logic         read_req,
  input  logic [5:0]   read_channel,
  input  logic         frame_boundary,
  input  logic         eq_wr_en,
  input  logic [6:0]   eq_wr_addr,
  input  logic [63:0]  eq_wr_data,
  input  logic         eq_bank,
  output logic [63:0]  read_data,
  output logic         bank_active
);

  logic        read_now;
  logic        write_now;
  logic        held_valid;
  logic [6:0]  held_addr;
  logic [63:0] held_data;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  // Reads come at most every second cycle, so a strobe that meets a read waits
  // exactly one cycle. The hold covers one strobe at a time, which holds while
  // strobes are at least two cycles apart.
  assign read_now = read_req & mem_en;
  assign write_now = ~read_now & (held_valid | eq_wr_en);
  assign write_addr = held_valid ? held_addr : eq_wr_addr;
  assign write_data = held_valid ? held_data : eq_wr_data;

  always_ff @(posedge mem_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (held_valid & read_now) | (eq_wr_en & (read_now | held_valid));
    end
  end

  always_ff @(posedge mem_clk) begin
    if (eq_wr_en & (read_now | held_valid)) begin
      held_addr <= eq_wr_addr;
      held_data <= eq_wr_data;
    end
  end

  sram_1p_128x64 u_coefs (
    .clk       (mem_clk),
    .test_mode (test_mode),
    .enable    (read_now | write_now),
    .write_en  (write_now),
    .addr      (read_now ? {bank_active, read_channel} : write_addr),
    .write_data(write_data),
    .read_data (read_data)
  );

  // active bank: follows the request at an output frame boundary, or at once
  // while the datapath clock is stopped
  always_ff @(posedge mem_clk) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
    end else if (!mem_en || frame_boundary) begin
      bank_active <= eq_bank;
    end
  end

endmodule
