// Degu-CHN shared constants
package degu_pkg;

  // partition datapath
  localparam int TAPS = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int FIR_OUT_BITS = 22;
  localparam int FFT_OUT_BITS = 28;
  localparam int EQ_OUT_BITS = 16;

  // lane receiver
  localparam logic [63:0] MARKER = 64'h5A96_C30F_E1D2_B44B;
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CTRL = 2'b10;

  // alignment and broadcast timing, in core cycles from the release compare at the pins
  localparam int COUNT_BITS = 10;
  localparam int FIRST_POP = 6;
  localparam int COEF_LEAD = 12;
  localparam int RELEASE_CHECK = 6;

  // AHB register map (byte offsets in haddr[15:0])
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_HSTATUS = 16'h0008;
  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_CMD = 16'h0104;
  localparam logic [15:0] ADDR_STATUS = 16'h0108;
  localparam logic [15:0] ADDR_ALIGN_RELEASE = 16'h010C;
  localparam logic [15:0] ADDR_ALIGN_ARRIVAL = 16'h0110;
  localparam logic [15:0] ADDR_CAP_CFG = 16'h0120;
  localparam logic [15:0] ADDR_CAP_COUNT = 16'h0124;
  localparam logic [15:0] ADDR_FIR_COEF = 16'h1000;
  localparam logic [15:0] ADDR_EQ_COEF = 16'h2000;
  localparam logic [15:0] ADDR_CAP0 = 16'h4000;
  localparam logic [15:0] ADDR_CAP1 = 16'h4800;

  localparam logic [31:0] ID_VALUE = 32'h4445_4755;
  localparam logic [9:0] ALIGN_RELEASE_RESET = 10'd64;

endpackage
