// Degu-CHN top: four channel partitions and the logic they share
module degu_chn (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // lanes, west edge
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [63:0] lane0_rx_data,
  input  logic [1:0]  lane0_rx_sync,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [63:0] lane1_rx_data,
  input  logic [1:0]  lane1_rx_sync,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [63:0] lane2_rx_data,
  input  logic [1:0]  lane2_rx_sync,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [63:0] lane3_rx_data,
  input  logic [1:0]  lane3_rx_sync,

  // AHB-Lite, north edge
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        align_strobe,

  // AXI4-Stream, east edge
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  logic core_rst_sync_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  // partition pins
  logic [3:0][63:0] lane_data;
  logic [3:0][1:0]  lane_sync;
  logic [3:0][9:0]  align_count;
  logic [3:0][9:0]  align_release;
  logic [3:0]       realign_req;
  logic [3:0]       dp_run;
  logic [3:0][63:0] coef_word;
  logic [3:0]       coef_valid;
  logic [3:0]       coef_first;
  logic [3:0]       coef_keep;
  logic [3:0]       eq_wr_en;
  logic [3:0][6:0]  eq_wr_addr;
  logic [3:0][63:0] eq_wr_data;
  logic [3:0]       eq_bank;
  logic [3:0]       out_valid;
  logic [3:0]       out_last;
  logic [3:0][5:0]  out_channel;
  logic [3:0][31:0] out_data;
  logic [3:0]       tap_valid;
  logic [3:0][63:0] tap_word;
  logic [3:0]       link_up;
  logic [3:0]       lane_fault;
  logic [3:0]       realign_ack;
  logic [3:0]       arrival_valid;
  logic [3:0][9:0]  arrival;
  logic [3:0]       part_aligned;
  logic [3:0]       release_seen;
  logic [3:0]       eq_bank_active;

  // lane port registers
  lane_port u_lane_port0 (
    .lane_clk (lane0_clk),
    .rx_data  (lane0_rx_data),
    .rx_sync  (lane0_rx_sync),
    .lane_data(lane_data[0]),
    .lane_sync(lane_sync[0])
  );

  lane_port u_lane_port1 (
    .lane_clk (lane1_clk),
    .rx_data  (lane1_rx_data),
    .rx_sync  (lane1_rx_sync),
    .lane_data(lane_data[1]),
    .lane_sync(lane_sync[1])
  );

  lane_port u_lane_port2 (
    .lane_clk (lane2_clk),
    .rx_data  (lane2_rx_data),
    .rx_sync  (lane2_rx_sync),
    .lane_data(lane_data[2]),
    .lane_sync(lane_sync[2])
  );

  lane_port u_lane_port3 (
    .lane_clk (lane3_clk),
    .rx_data  (lane3_rx_data),
    .rx_sync  (lane3_rx_sync),
    .lane_data(lane_data[3]),
    .lane_sync(lane_sync[3])
  );

  // channel partitions
  chn_part u_part0 (
    .core_clk      (core_clk),
    .lane_clk      (lane0_clk),
    .core_rst_n    (core_rst_n),
    .lane_rst_n    (lane0_rst_n),
    .lane_data     (lane_data[0]),
    .lane_sync     (lane_sync[0]),
    .align_count   (align_count[0]),
    .align_release (align_release[0]),
    .realign_req   (realign_req[0]),
    .dp_run        (dp_run[0]),
    .coef_word     (coef_word[0]),
    .coef_valid    (coef_valid[0]),
    .coef_first    (coef_first[0]),
    .coef_keep     (coef_keep[0]),
    .eq_wr_en      (eq_wr_en[0]),
    .eq_wr_addr    (eq_wr_addr[0]),
    .eq_wr_data    (eq_wr_data[0]),
    .eq_bank       (eq_bank[0]),
    .out_valid     (out_valid[0]),
    .out_last      (out_last[0]),
    .out_channel   (out_channel[0]),
    .out_data      (out_data[0]),
    .tap_valid     (tap_valid[0]),
    .tap_word      (tap_word[0]),
    .link_up       (link_up[0]),
    .lane_fault    (lane_fault[0]),
    .realign_ack   (realign_ack[0]),
    .arrival_valid (arrival_valid[0]),
    .arrival       (arrival[0]),
    .aligned       (part_aligned[0]),
    .release_seen  (release_seen[0]),
    .eq_bank_active(eq_bank_active[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  chn_part u_part1 (
    .core_clk      (core_clk),
    .lane_clk      (lane1_clk),
    .core_rst_n    (core_rst_n),
    .lane_rst_n    (lane1_rst_n),
    .lane_data     (lane_data[1]),
    .lane_sync     (lane_sync[1]),
    .align_count   (align_count[1]),
    .align_release (align_release[1]),
    .realign_req   (realign_req[1]),
    .dp_run        (dp_run[1]),
    .coef_word     (coef_word[1]),
    .coef_valid    (coef_valid[1]),
    .coef_first    (coef_first[1]),
    .coef_keep     (coef_keep[1]),
    .eq_wr_en      (eq_wr_en[1]),
    .eq_wr_addr    (eq_wr_addr[1]),
    .eq_wr_data    (eq_wr_data[1]),
    .eq_bank       (eq_bank[1]),
    .out_valid     (out_valid[1]),
    .out_last      (out_last[1]),
    .out_channel   (out_channel[1]),
    .out_data      (out_data[1]),
    .tap_valid     (tap_valid[1]),
    .tap_word      (tap_word[1]),
    .link_up       (link_up[1]),
    .lane_fault    (lane_fault[1]),
    .realign_ack   (realign_ack[1]),
    .arrival_valid (arrival_valid[1]),
    .arrival       (arrival[1]),
    .aligned       (part_aligned[1]),
    .release_seen  (release_seen[1]),
    .eq_bank_active(eq_bank_active[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  chn_part u_part2 (
    .core_clk      (core_clk),
    .lane_clk      (lane2_clk),
    .core_rst_n    (core_rst_n),
    .lane_rst_n    (lane2_rst_n),
    .lane_data     (lane_data[2]),
    .lane_sync     (lane_sync[2]),
    .align_count   (align_count[2]),
    .align_release (align_release[2]),
    .realign_req   (realign_req[2]),
    .dp_run        (dp_run[2]),
    .coef_word     (coef_word[2]),
    .coef_valid    (coef_valid[2]),
    .coef_first    (coef_first[2]),
    .coef_keep     (coef_keep[2]),
    .eq_wr_en      (eq_wr_en[2]),
    .eq_wr_addr    (eq_wr_addr[2]),
    .eq_wr_data    (eq_wr_data[2]),
    .eq_bank       (eq_bank[2]),
    .out_valid     (out_valid[2]),
    .out_last      (out_last[2]),
    .out_channel   (out_channel[2]),
    .out_data      (out_data[2]),
    .tap_valid     (tap_valid[2]),
    .tap_word      (tap_word[2]),
    .link_up       (link_up[2]),
    .lane_fault    (lane_fault[2]),
    .realign_ack   (realign_ack[2]),
    .arrival_valid (arrival_valid[2]),
    .arrival       (arrival[2]),
    .aligned       (part_aligned[2]),
    .release_seen  (release_seen[2]),
    .eq_bank_active(eq_bank_active[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  chn_part u_part3 (
    .core_clk      (core_clk),
    .lane_clk      (lane3_clk),
    .core_rst_n    (core_rst_n),
    .lane_rst_n    (lane3_rst_n),
    .lane_data     (lane_data[3]),
    .lane_sync     (lane_sync[3]),
    .align_count   (align_count[3]),
    .align_release (align_release[3]),
    .realign_req   (realign_req[3]),
    .dp_run        (dp_run[3]),
    .coef_word     (coef_word[3]),
    .coef_valid    (coef_valid[3]),
    .coef_first    (coef_first[3]),
    .coef_keep     (coef_keep[3]),
    .eq_wr_en      (eq_wr_en[3]),
    .eq_wr_addr    (eq_wr_addr[3]),
    .eq_wr_data    (eq_wr_data[3]),
    .eq_bank       (eq_bank[3]),
    .out_valid     (out_valid[3]),
    .out_last      (out_last[3]),
    .out_channel   (out_channel[3]),
    .out_data      (out_data[3]),
    .tap_valid     (tap_valid[3]),
    .tap_word      (tap_word[3]),
    .link_up       (link_up[3]),
    .lane_fault    (lane_fault[3]),
    .realign_ack   (realign_ack[3]),
    .arrival_valid (arrival_valid[3]),
    .arrival       (arrival[3]),
    .aligned       (part_aligned[3]),
    .release_seen  (release_seen[3]),
    .eq_bank_active(eq_bank_active[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // the top's own chains are stitched in layout
  assign scan_out[18:16] = 3'd0;

  // register port
  logic        core_req;
  logic [12:0] core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;
  logic        core_in_reset;

  ahb_regs u_ahb_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .hsel         (hsel),
    .hwrite       (hwrite),
    .hready       (hready),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .core_req     (core_req),
    .core_addr    (core_addr),
    .core_write   (core_write),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_err     (core_err),
    .core_in_reset(core_in_reset)
  );

  // core-side registers
  logic             ctrl_window;
  logic [9:0]       release_setting;
  logic [1:0]       cap0_part;
  logic             cap0_auto;
  logic             cap1_mode;
  logic             cap1_auto;
  logic [7:0]       cap1_channel;
  logic             arm;
  logic             eq_swap;
  logic             eq_settled;
  logic             eq_bank_req;
  logic             armed;
  logic             realigning;
  logic             lanes_aligned;
  logic             released;
  logic             window_active;
  logic             window_opened;
  logic             window_closed;
  logic [3:0]       link_status;
  logic [3:0]       fault_flags;
  logic [3:0]       align_late;
  logic             fir_req;
  logic             fir_write;
  logic [5:0]       fir_addr;
  logic [63:0]      fir_wdata;
  logic             fir_grant;
  logic             fir_rvalid;
  logic [63:0]      fir_rdata;
  logic             fir_swap_req;
  logic             fir_swap_done;
  logic             fir_bank;
  logic             cap_trig0;
  logic             cap_trig1;
  logic             cap_cfg_write;
  logic             cap_rd_start;
  logic             cap_rd_buf;
  logic [7:0]       cap_rd_addr;
  logic             cap_rd_done;
  logic             cap_rd_err;
  logic [63:0]      cap_rd_data;
  logic [1:0]       cap_busy;
  logic [1:0]       cap_done;
  logic [8:0]       cap_count0;
  logic [8:0]       cap_count1;

  core_regs u_core_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .req          (core_req),
    .req_addr     (core_addr),
    .req_write    (core_write),
    .req_wdata    (core_wdata),
    .ack          (core_ack),
    .rdata        (core_rdata),
    .err          (core_err),
    .in_reset     (core_in_reset),
    .ctrl_window  (ctrl_window),
    .align_release(release_setting),
    .cap0_part    (cap0_part),
    .cap0_auto    (cap0_auto),
    .cap1_mode    (cap1_mode),
    .cap1_auto    (cap1_auto),
    .cap1_channel (cap1_channel),
    .arm          (arm),
    .eq_swap      (eq_swap),
    .eq_settled   (eq_settled),
    .eq_bank      (eq_bank_req),
    .armed        (armed),
    .realigning   (realigning),
    .lanes_aligned(lanes_aligned),
    .window_active(window_active),
    .dp_run       (dp_run[0]),
    .link_up      (link_status),
    .lane_fault   (fault_flags),
    .align_late   (align_late),
    .arrival_valid(arrival_valid),
    .arrival      (arrival),
    .fir_req      (fir_req),
    .fir_write    (fir_write),
    .fir_addr     (fir_addr),
    .fir_wdata    (fir_wdata),
    .fir_grant    (fir_grant),
    .fir_rvalid   (fir_rvalid),
    .fir_rdata    (fir_rdata),
    .fir_swap_req (fir_swap_req),
    .fir_swap_done(fir_swap_done),
    .fir_bank     (fir_bank),
    .eq_wr_en     (eq_wr_en),
    .eq_wr_addr   (eq_wr_addr),
    .eq_wr_data   (eq_wr_data),
    .cap_trig0    (cap_trig0),
    .cap_trig1    (cap_trig1),
    .cap_cfg_write(cap_cfg_write),
    .cap_rd_start (cap_rd_start),
    .cap_rd_buf   (cap_rd_buf),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_done  (cap_rd_done),
    .cap_rd_err   (cap_rd_err),
    .cap_rd_data  (cap_rd_data),
    .cap_busy     (cap_busy),
    .cap_done     (cap_done),
    .cap_count0   (cap_count0),
    .cap_count1   (cap_count1)
  );

  // alignment and window
  logic frame_start;
  logic bcast_start;
  logic next_run;
  logic next_keep;

  align_ctrl u_align_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .align_strobe   (align_strobe),
    .arm            (arm),
    .release_setting(release_setting),
    .ctrl_window    (ctrl_window),
    .eq_swap        (eq_swap),
    .realign_ack    (realign_ack),
    .part_aligned   (part_aligned),
    .release_seen   (release_seen),
    .part_fault     (lane_fault),
    .link_up        (link_up),
    .eq_bank_active (eq_bank_active),
    .align_count    (align_count),
    .align_release  (align_release),
    .realign_req    (realign_req),
    .eq_bank        (eq_bank),
    .frame_start    (frame_start),
    .bcast_start    (bcast_start),
    .next_run       (next_run),
    .next_keep      (next_keep),
    .lanes_aligned  (lanes_aligned),
    .released       (released),
    .armed          (armed),
    .realigning     (realigning),
    .window_active  (window_active),
    .window_opened  (window_opened),
    .window_closed  (window_closed),
    .align_late     (align_late),
    .lane_fault     (fault_flags),
    .link_status    (link_status),
    .eq_bank_req    (eq_bank_req),
    .eq_settled     (eq_settled)
  );

  // prototype coefficients
  coef_store u_coef_store (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .lanes_aligned(lanes_aligned),
    .bcast_start  (bcast_start),
    .next_run     (next_run),
    .next_keep    (next_keep),
    .frame_start  (frame_start),
    .fir_req      (fir_req),
    .fir_write    (fir_write),
    .fir_addr     (fir_addr),
    .fir_wdata    (fir_wdata),
    .fir_grant    (fir_grant),
    .fir_rvalid   (fir_rvalid),
    .fir_rdata    (fir_rdata),
    .fir_swap_req (fir_swap_req),
    .fir_swap_done(fir_swap_done),
    .fir_bank     (fir_bank),
    .coef_word    (coef_word),
    .coef_valid   (coef_valid),
    .coef_first   (coef_first),
    .coef_keep    (coef_keep),
    .dp_run       (dp_run)
  );

  // output stream
  out_merge u_out_merge (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .lanes_aligned(lanes_aligned),
    .frame_kept   (coef_keep[0]),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_channel  (out_channel),
    .out_data     (out_data),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast)
  );

  // capture buffers
  capture u_capture (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .lanes_aligned(lanes_aligned),
    .released     (released),
    .window_active(window_active),
    .window_opened(window_opened),
    .window_closed(window_closed),
    .tap_valid    (tap_valid),
    .tap_word     (tap_word),
    .beat_valid   (m_axis_tvalid),
    .beat_user    (m_axis_tuser),
    .beat_data    (m_axis_tdata),
    .cap0_part    (cap0_part),
    .cap0_auto    (cap0_auto),
    .cap1_mode    (cap1_mode),
    .cap1_auto    (cap1_auto),
    .cap1_channel (cap1_channel),
    .cfg_write    (cap_cfg_write),
    .trig0        (cap_trig0),
    .trig1        (cap_trig1),
    .rd_start     (cap_rd_start),
    .rd_buf       (cap_rd_buf),
    .rd_addr      (cap_rd_addr),
    .rd_done      (cap_rd_done),
    .rd_err       (cap_rd_err),
    .rd_data      (cap_rd_data),
    .busy         (cap_busy),
    .done         (cap_done),
    .count0       (cap_count0),
    .count1       (cap_count1)
  );

endmodule
