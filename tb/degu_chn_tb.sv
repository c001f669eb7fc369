// Degu-CHN top-level self-checking testbench
module degu_chn_tb;
  timeunit 1ns;
  timeprecision 1fs;

  // clocks
  localparam real CORE_HALF_NS = 0.444445;
  localparam real CORE_NS = 0.88889;
  localparam real LANE_NS = 3.55556;
  localparam real HCLK_HALF_NS = 1.0;
  localparam real HCLK_START_NS = 0.2117;
  localparam real CORE_DRIVE_NS = 0.2;
  localparam real AHB_DRIVE_NS = 0.3;

  // formats and schedule
  localparam int FRAME_CYCLES = 128;
  localparam int PERIOD_FRAMES = 24;
  localparam int STREAM_WORDS = 768;
  localparam int CHANNELS = 64;
  localparam int OUTPUTS = PERIOD_FRAMES * CHANNELS;
  localparam int COEF_LEAD = 12;
  localparam int FIRST_POP = 6;
  localparam int FLUSH_FRAMES = 3;
  localparam int RELEASE_RESET = 64;

  // register map
  localparam logic [31:0] ADDR_ID = 32'h0000;
  localparam logic [31:0] ADDR_SCRATCH = 32'h0004;
  localparam logic [31:0] ADDR_HSTATUS = 32'h0008;
  localparam logic [31:0] ADDR_CTRL = 32'h0100;
  localparam logic [31:0] ADDR_CMD = 32'h0104;
  localparam logic [31:0] ADDR_STATUS = 32'h0108;
  localparam logic [31:0] ADDR_RELEASE = 32'h010C;
  localparam logic [31:0] ADDR_ARRIVAL = 32'h0110;
  localparam logic [31:0] ADDR_CAP_CFG = 32'h0120;
  localparam logic [31:0] ADDR_CAP_COUNT = 32'h0124;
  localparam logic [31:0] ADDR_FIR = 32'h1000;
  localparam logic [31:0] ADDR_EQ = 32'h2000;
  localparam logic [31:0] ADDR_CAP0 = 32'h4000;
  localparam logic [31:0] ADDR_CAP1 = 32'h4800;
  localparam logic [31:0] ID_VALUE = 32'h4445_4755;

  localparam logic [31:0] CMD_ARM = 32'h01;
  localparam logic [31:0] CMD_FIR_SWAP = 32'h02;
  localparam logic [31:0] CMD_EQ_SWAP = 32'h04;
  localparam logic [31:0] CMD_CAP0 = 32'h08;
  localparam logic [31:0] CMD_CAP1 = 32'h10;

  localparam int ST_ARMED = 0;
  localparam int ST_REALIGNING = 1;
  localparam int ST_ALIGNED = 2;
  localparam int ST_WINDOW = 3;
  localparam int ST_DP_RUN = 4;
  localparam int ST_FIR_BANK = 20;
  localparam int ST_EQ_BANK = 21;
  localparam int ST_CAP0_BUSY = 24;
  localparam int ST_CAP1_BUSY = 25;
  localparam int ST_CAP0_DONE = 26;
  localparam int ST_CAP1_DONE = 27;

  // AHB responses as the master reports them
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // coefficient set labels
  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_NONE = 2;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [63:0] lane_data [4];
  logic [1:0]  lane_sync [4];
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic        hwrite;
  logic        hready;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        align_strobe;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        scan_en;
  logic        test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  degu_chn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_rx_data (lane_data[0]),
    .lane0_rx_sync (lane_sync[0]),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_rx_data (lane_data[1]),
    .lane1_rx_sync (lane_sync[1]),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_rx_data (lane_data[2]),
    .lane2_rx_sync (lane_sync[2]),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_rx_data (lane_data[3]),
    .lane3_rx_sync (lane_sync[3]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .hwrite        (hwrite),
    .hready        (hready),
    .haddr         (haddr),
    .htrans        (htrans),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .align_strobe  (align_strobe),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // far ends of the four lanes
  tb_lane_driver u_lane0 (.lane_clk(lane_clk[0]), .rx_data(lane_data[0]), .rx_sync(lane_sync[0]));
  tb_lane_driver u_lane1 (.lane_clk(lane_clk[1]), .rx_data(lane_data[1]), .rx_sync(lane_sync[1]));
  tb_lane_driver u_lane2 (.lane_clk(lane_clk[2]), .rx_data(lane_data[2]), .rx_sync(lane_sync[2]));
  tb_lane_driver u_lane3 (.lane_clk(lane_clk[3]), .rx_data(lane_data[3]), .rx_sync(lane_sync[3]));

  // AHB-Lite master
  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  //--------------------------------------------------------------------------------------------
  // clocks

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF_NS);
      core_clk = ~core_clk;
    end
  end

  real hclk_half_ns;

  initial begin
    hclk_half_ns = HCLK_HALF_NS;
    hclk = 1'b0;
    #(HCLK_START_NS);
    forever begin
      hclk = 1'b1;
      #(hclk_half_ns);
      hclk = 1'b0;
      #(hclk_half_ns);
    end
  end

  // core cycle label: the count that a process woken by a rising edge reads
  longint cycle;

  initial begin
    cycle = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic longint cycle_at(input real t_ns);
    return longint'($floor((t_ns + CORE_HALF_NS) / CORE_NS + 1.0e-6)) - 1;
  endfunction

  function automatic longint now_cycle();
    return cycle_at($realtime);
  endfunction

  //--------------------------------------------------------------------------------------------
  // errors and the end of a run

  string  test_name;
  int     error_count;
  int     note_count;
  real    watchdog_ns;
  bit     run_over;

  function automatic void fail(input string text);
    error_count = error_count + 1;
    if (error_count <= 80) begin
      $display("ERROR %0.3f ns (cycle %0d) [%s]: %s", $realtime, now_cycle(), test_name, text);
    end
  endfunction

  function automatic void note(input string text);
    note_count = note_count + 1;
    $display("NOTE %0.3f ns (cycle %0d): %s", $realtime, now_cycle(), text);
  endfunction

  task automatic finish_run();
    run_over = 1'b1;
    error_count = error_count + u_ahb.protocol_errors;
    if (error_count == 0) begin
      $display("run %s: %0d core cycles, %0.1f ns", test_name, now_cycle(), $realtime);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    watchdog_ns = 100000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    // a run may move the limit on
    while ($realtime < watchdog_ns) begin
      #(watchdog_ns - $realtime);
    end
    if (!run_over) begin
      fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

  //--------------------------------------------------------------------------------------------
  // vectors

  logic [63:0] fir_coef [2][CHANNELS];
  logic [63:0] eq_coef [2][4][CHANNELS];
  logic [63:0] lane_words [4][STREAM_WORDS];
  logic [31:0] expect_data [4][4][OUTPUTS];
  logic [63:0] file64 [OUTPUTS];
  logic [31:0] file32 [OUTPUTS];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // every entry must come from the file: a sentinel left behind means a short file
  task automatic read64(input string path, input int count);
    for (int i = 0; i < OUTPUTS; i++) begin
      file64[i] = 64'hDEAD_0BAD_DEAD_0BAD;
    end
    if (!file_exists(path)) begin
      fail($sformatf("vector file %s is missing", path));
      return;
    end
    $readmemh(path, file64, 0, count - 1);
    if (file64[count - 1] === 64'hDEAD_0BAD_DEAD_0BAD) begin
      fail($sformatf("vector file %s holds fewer than %0d words", path, count));
    end
  endtask

  task automatic read32(input string path, input int count);
    for (int i = 0; i < OUTPUTS; i++) begin
      file32[i] = 32'hDEAD_0BAD;
    end
    if (!file_exists(path)) begin
      fail($sformatf("vector file %s is missing", path));
      return;
    end
    $readmemh(path, file32, 0, count - 1);
    if (file32[count - 1] === 32'hDEAD_0BAD) begin
      fail($sformatf("vector file %s holds fewer than %0d words", path, count));
    end
  endtask

  task automatic load_vectors();
    string set_name [2];
    set_name[0] = "a";
    set_name[1] = "b";
    if (!file_exists("tests/cases/vectors.txt")) begin
      fail("tests/cases/vectors.txt is missing");
    end
    for (int s = 0; s < 2; s++) begin
      read64($sformatf("tests/cases/fir_coef_%s.hex", set_name[s]), CHANNELS);
      for (int k = 0; k < CHANNELS; k++) begin
        fir_coef[s][k] = file64[k];
      end
      for (int p = 0; p < 4; p++) begin
        read64($sformatf("tests/cases/eq_coef_%s_p%0d.hex", set_name[s], p), CHANNELS);
        for (int k = 0; k < CHANNELS; k++) begin
          eq_coef[s][p][k] = file64[k];
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      read64($sformatf("tests/cases/lane_words_p%0d.hex", p), STREAM_WORDS);
      for (int w = 0; w < STREAM_WORDS; w++) begin
        lane_words[p][w] = file64[w];
      end
    end
    for (int f = 0; f < 2; f++) begin
      for (int e = 0; e < 2; e++) begin
        for (int p = 0; p < 4; p++) begin
          read32($sformatf("tests/cases/expect_f%s_e%s_p%0d.hex", set_name[f], set_name[e], p), OUTPUTS);
          for (int i = 0; i < OUTPUTS; i++) begin
            expect_data[f * 2 + e][p][i] = file32[i];
          end
        end
      end
    end
  endtask

  // The saturation pair takes the place of set a, so the run loads and checks it as set a.
  bit saturation_pair = 1'b0;

  task automatic load_saturation_pair();
    read64("tests/cases/fir_coef_c.hex", CHANNELS);
    for (int k = 0; k < CHANNELS; k++) begin
      fir_coef[SET_A][k] = file64[k];
    end
    for (int p = 0; p < 4; p++) begin
      read64($sformatf("tests/cases/eq_coef_c_p%0d.hex", p), CHANNELS);
      for (int k = 0; k < CHANNELS; k++) begin
        eq_coef[SET_A][p][k] = file64[k];
      end
      read32($sformatf("tests/cases/expect_fc_ec_p%0d.hex", p), OUTPUTS);
      for (int i = 0; i < OUTPUTS; i++) begin
        expect_data[0][p][i] = file32[i];
      end
    end
    saturation_pair = 1'b1;
  endtask

  // elastic-buffer word as the partition rebuilds it
  function automatic logic [63:0] tap_word(input int part, input longint index);
    logic [63:0] raw;
    logic [63:0] word;
    raw = lane_words[part][int'(index % STREAM_WORDS)];
    for (int s = 0; s < 4; s++) begin
      word[16 * s +: 16] = {{4{raw[16 * s + 11]}}, raw[16 * s +: 12]};
    end
    return word;
  endfunction

  //--------------------------------------------------------------------------------------------
  // lane far ends

  task automatic lane_start(input int p, input real phase_ns, input logic [57:0] seed, input bit junk);
    case (p)
      0: u_lane0.start(phase_ns, seed, junk);
      1: u_lane1.start(phase_ns, seed, junk);
      2: u_lane2.start(phase_ns, seed, junk);
      default: u_lane3.start(phase_ns, seed, junk);
    endcase
  endtask

  task automatic lane_set_word(input int p, input int index, input logic [63:0] value);
    case (p)
      0: u_lane0.set_word(index, value);
      1: u_lane1.set_word(index, value);
      2: u_lane2.set_word(index, value);
      default: u_lane3.set_word(index, value);
    endcase
  endtask

  task automatic lane_schedule_marker(input int p, input real due_ns);
    case (p)
      0: u_lane0.schedule_marker(due_ns);
      1: u_lane1.schedule_marker(due_ns);
      2: u_lane2.schedule_marker(due_ns);
      default: u_lane3.schedule_marker(due_ns);
    endcase
  endtask

  task automatic lane_marker_now(input int p);
    case (p)
      0: u_lane0.send_marker_now();
      1: u_lane1.send_marker_now();
      2: u_lane2.send_marker_now();
      default: u_lane3.send_marker_now();
    endcase
  endtask

  task automatic lane_bad_headers(input int p, input int count);
    case (p)
      0: u_lane0.send_bad_headers(count);
      1: u_lane1.send_bad_headers(count);
      2: u_lane2.send_bad_headers(count);
      default: u_lane3.send_bad_headers(count);
    endcase
  endtask

  task automatic lane_control_block(input int p);
    case (p)
      0: u_lane0.send_control_block();
      1: u_lane1.send_control_block();
      2: u_lane2.send_control_block();
      default: u_lane3.send_control_block();
    endcase
  endtask

  task automatic lane_header_run(input int p, input int valid_blocks, input int invalid_blocks);
    case (p)
      0: u_lane0.queue_header_run(valid_blocks, invalid_blocks);
      1: u_lane1.queue_header_run(valid_blocks, invalid_blocks);
      2: u_lane2.queue_header_run(valid_blocks, invalid_blocks);
      default: u_lane3.queue_header_run(valid_blocks, invalid_blocks);
    endcase
  endtask

  task automatic lane_start_runs(input int p);
    case (p)
      0: u_lane0.start_header_runs();
      1: u_lane1.start_header_runs();
      2: u_lane2.start_header_runs();
      default: u_lane3.start_header_runs();
    endcase
  endtask

  function automatic longint lane_run_blocks(input int p);
    case (p)
      0: return u_lane0.run_blocks;
      1: return u_lane1.run_blocks;
      2: return u_lane2.run_blocks;
      default: return u_lane3.run_blocks;
    endcase
  endfunction

  // headers sent since the runs started, least and most over the lanes
  function automatic longint runs_least();
    longint least;
    least = lane_run_blocks(0);
    for (int p = 1; p < 4; p++) begin
      least = (lane_run_blocks(p) < least) ? lane_run_blocks(p) : least;
    end
    return least;
  endfunction

  function automatic longint runs_most();
    longint most;
    most = lane_run_blocks(0);
    for (int p = 1; p < 4; p++) begin
      most = (lane_run_blocks(p) > most) ? lane_run_blocks(p) : most;
    end
    return most;
  endfunction

  // LINK_UP must read 0 while every lane is between two header counts of its runs
  task automatic expect_unlocked(input longint from_block, input longint to_block, input string what,
                                 output int polls);
    logic [31:0] status;
    polls = 0;
    while (runs_least() < from_block) begin
      @(posedge core_clk);
    end
    while (runs_most() < to_block) begin
      read_status(status);
      polls = polls + 1;
      if (status[11:8] != 4'h0) begin
        fail($sformatf("LINK_UP %04b %s", status[11:8], what));
        return;
      end
    end
  endtask

  task automatic lane_shift(input int p, input real delta_ns);
    case (p)
      0: u_lane0.shift_phase(delta_ns);
      1: u_lane1.shift_phase(delta_ns);
      2: u_lane2.shift_phase(delta_ns);
      default: u_lane3.shift_phase(delta_ns);
    endcase
  endtask

  task automatic lane_drift(input int p, input real step_ns, input int cycles);
    case (p)
      0: u_lane0.drift(step_ns, cycles);
      1: u_lane1.drift(step_ns, cycles);
      2: u_lane2.drift(step_ns, cycles);
      default: u_lane3.drift(step_ns, cycles);
    endcase
  endtask

  task automatic wait_lane_idle(input int p);
    while (lane_busy(p)) begin
      @(posedge core_clk);
    end
  endtask

  function automatic real lane_marker_launch(input int p);
    case (p)
      0: return u_lane0.marker_launch_ns;
      1: return u_lane1.marker_launch_ns;
      2: return u_lane2.marker_launch_ns;
      default: return u_lane3.marker_launch_ns;
    endcase
  endfunction

  function automatic bit lane_busy(input int p);
    case (p)
      0: return u_lane0.marker_busy() || u_lane0.errors_busy();
      1: return u_lane1.marker_busy() || u_lane1.errors_busy();
      2: return u_lane2.marker_busy() || u_lane2.errors_busy();
      default: return u_lane3.marker_busy() || u_lane3.errors_busy();
    endcase
  endfunction

  //--------------------------------------------------------------------------------------------
  // output stream model
  //
  // Frames are numbered from the marker of the current alignment. Frame j's input boundary at the
  // partition pins is near S + R + 3 + COEF_LEAD + 128 j (S the strobe, R ALIGN_RELEASE), and its
  // first beat leaves the port at S + R + latency + 128 j, where the latency is learnt from the
  // first frame of the run and must then hold for every later alignment.

  localparam int MAX_EVENTS = 512;
  localparam int BEAT_LOG = 16384;
  localparam int DECIDE_BEFORE = 16;
  localparam int DECIDE_AFTER = 4;
  localparam int EQ_BEFORE = 40;
  localparam int EQ_AFTER = 4;

  // CTRL.WINDOW requests
  longint win_start [MAX_EVENTS];
  longint win_ack [MAX_EVENTS];
  bit     win_value [MAX_EVENTS];
  int     win_events;

  // bank swaps and what each bank holds
  longint fir_swap_start [MAX_EVENTS];
  longint fir_swap_ack [MAX_EVENTS];
  int     fir_swaps;
  longint eq_swap_start [MAX_EVENTS];
  longint eq_swap_ack [MAX_EVENTS];
  int     eq_swaps;
  longint bank_epoch;
  int     fir_bank_set [2];
  int     eq_bank_set [2];
  int     fir_active;
  int     eq_active;

  // current alignment
  longint cur_s;
  int     cur_release;
  bit     align_live;
  int     align_serial;
  longint latency_rel;
  longint loss_cycle;
  bit     loss_uncertain;
  longint kill_until;
  bit     kill_dropped;
  bit     checking;
  int     cached_frame;
  int     cached_keep;
  longint first_beat_cycle;
  int     first_beat_frame;
  longint first_latency_figure;

  // frame being received
  int     rx_frame;
  logic [63:0] rx_beats [FRAME_CYCLES];
  logic [3:0] last_combos;
  logic [PERIOD_FRAMES-1:0] vector_frames_checked;
  logic [3:0] rx_mask;
  bit     rx_mask_reported;
  bit     rx_missing_reported;
  bit     rx_unexpected_reported;
  int     frames_received;
  int     frames_data_checked;
  int     beats_unexpected;
  int     unexpected_run;
  longint last_loss_cycle;
  int     beats_missing;
  bit     window_note_given;

  // every valid beat
  longint beat_cycle [BEAT_LOG];
  logic [63:0] beat_data [BEAT_LOG];
  logic [7:0] beat_user [BEAT_LOG];
  longint beat_total;

  // throughput window
  longint rate_from;
  longint rate_to;
  longint rate_beats;

  task automatic model_init();
    win_events = 0;
    fir_swaps = 0;
    eq_swaps = 0;
    bank_epoch = 0;
    fir_bank_set[0] = SET_NONE;
    fir_bank_set[1] = SET_NONE;
    eq_bank_set[0] = SET_NONE;
    eq_bank_set[1] = SET_NONE;
    fir_active = 0;
    eq_active = 0;
    cur_s = -1;
    cur_release = RELEASE_RESET;
    align_live = 1'b0;
    align_serial = 0;
    latency_rel = -1;
    loss_cycle = -1;
    loss_uncertain = 1'b0;
    kill_until = -1;
    kill_dropped = 1'b0;
    checking = 1'b0;
    cached_frame = -1;
    cached_keep = 0;
    first_beat_cycle = -1;
    first_beat_frame = -1;
    first_latency_figure = -1;
    rx_frame = -1;
    rx_mask = 4'h0;
    rx_mask_reported = 1'b0;
    rx_missing_reported = 1'b0;
    rx_unexpected_reported = 1'b0;
    last_combos = 4'h0;
    vector_frames_checked = '0;
    frames_received = 0;
    frames_data_checked = 0;
    beats_unexpected = 0;
    unexpected_run = 0;
    last_loss_cycle = -1;
    beats_missing = 0;
    window_note_given = 1'b0;
    beat_total = 0;
    rate_from = -1;
    rate_to = -1;
    rate_beats = 0;
  endtask

  function automatic void window_event(input longint start_cycle, input longint ack_cycle, input bit value);
    if (win_events < MAX_EVENTS) begin
      win_start[win_events] = start_cycle;
      win_ack[win_events] = ack_cycle;
      win_value[win_events] = value;
      win_events = win_events + 1;
    end
  endfunction

  // requested window at a cycle: 0, 1, or 2 while a write is in flight with a new value
  function automatic int request_at(input longint t);
    int state;
    state = 0;
    for (int i = 0; i < win_events; i++) begin
      if (win_ack[i] <= t) begin
        state = win_value[i];
      end else if (win_start[i] <= t && win_value[i] != state) begin
        return 2;
      end
    end
    return state;
  endfunction

  function automatic int request_during(input longint lo, input longint hi);
    int first;
    first = request_at(lo);
    if (first == 2 || request_at(hi) != first) begin
      return 2;
    end
    for (int i = 0; i < win_events; i++) begin
      if (((win_start[i] > lo && win_start[i] <= hi) || (win_ack[i] > lo && win_ack[i] <= hi))
          && win_value[i] != first) begin
        return 2;
      end
    end
    return first;
  endfunction

  function automatic longint input_boundary(input int j);
    return cur_s + cur_release + 3 + COEF_LEAD + FRAME_CYCLES * j;
  endfunction

  function automatic longint output_start(input int j);
    return cur_s + cur_release + latency_rel + FRAME_CYCLES * j;
  endfunction

  // window rule replayed from frame 0 of the current alignment
  function automatic int frame_keep(input int j);
    bit open;
    int flush;
    int keep;
    int request;
    longint b;
    open = 1'b0;
    flush = 0;
    keep = 0;
    for (int i = 0; i <= j; i++) begin
      b = input_boundary(i);
      if (loss_cycle >= 0 && !loss_uncertain && b - DECIDE_BEFORE >= loss_cycle) begin
        return 0;
      end
      request = request_during(b - DECIDE_BEFORE, b + DECIDE_AFTER);
      if (request == 2) begin
        if (!window_note_given) begin
          fail($sformatf("bench timing: a CTRL.WINDOW write overlaps the boundary of frame %0d", i));
          window_note_given = 1'b1;
        end
        request = request_at(b);
        if (request == 2) begin
          request = 1;
        end
      end
      if (!open && request == 1) begin
        open = 1'b1;
        flush = FLUSH_FRAMES;
      end else if (open && request == 0) begin
        open = 1'b0;
      end
      if (open && flush > 0) begin
        keep = 0;
        flush = flush - 1;
      end else begin
        keep = open ? 1 : 0;
      end
    end
    return keep;
  endfunction

  // sets that a bank swap history allows at a boundary
  function automatic logic [1:0] bank_options(input longint at_cycle, input longint early,
                                              input longint late, input bit eq);
    int sure;
    bit unsure;
    int bank;
    int set_now;
    int set_alt;
    logic [1:0] options;
    sure = 0;
    unsure = 1'b0;
    for (int i = 0; i < (eq ? eq_swaps : fir_swaps); i++) begin
      longint s;
      longint a;
      s = eq ? eq_swap_start[i] : fir_swap_start[i];
      a = eq ? eq_swap_ack[i] : fir_swap_ack[i];
      if (a < 0) begin
        // still on the bus: the master's own record says whether it has completed
        a = (u_ahb.q_done_ns[0] >= 0.0) ? cycle_at(u_ahb.q_done_ns[0]) : at_cycle + late + 1;
      end
      if (s >= bank_epoch) begin
        if (a <= at_cycle - early) begin
          sure = sure + 1;
        end else if (s <= at_cycle + late) begin
          unsure = 1'b1;
        end
      end
    end
    bank = sure % 2;
    set_now = eq ? eq_bank_set[bank] : fir_bank_set[bank];
    set_alt = eq ? eq_bank_set[1 - bank] : fir_bank_set[1 - bank];
    options = 2'b00;
    if (set_now == SET_NONE || (unsure && set_alt == SET_NONE)) begin
      return 2'b00;
    end
    options[set_now] = 1'b1;
    if (unsure) begin
      options[set_alt] = 1'b1;
    end
    return options;
  endfunction

  // expectation files allowed for frame j, bit f * 2 + e
  function automatic logic [3:0] frame_combos(input int j);
    logic [1:0] fir_options;
    logic [1:0] eq_options;
    logic [3:0] combos;
    fir_options = bank_options(input_boundary(j), DECIDE_BEFORE, DECIDE_AFTER, 1'b0);
    eq_options = bank_options(output_start(j), EQ_BEFORE, EQ_AFTER, 1'b1);
    combos = 4'h0;
    for (int f = 0; f < 2; f++) begin
      for (int e = 0; e < 2; e++) begin
        if (fir_options[f] && eq_options[e]) begin
          combos[f * 2 + e] = 1'b1;
        end
      end
    end
    return combos;
  endfunction

  function automatic logic [63:0] expected_beat(input int combo, input int j, input int pos);
    int index;
    int low;
    index = (j % PERIOD_FRAMES) * CHANNELS + pos / 2;
    low = (pos % 2) * 2;
    return {expect_data[combo][low + 1][index], expect_data[combo][low][index]};
  endfunction

  function automatic int first_combo(input logic [3:0] mask);
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        return k;
      end
    end
    return 0;
  endfunction

  function automatic string combo_name(input int combo);
    if (saturation_pair && combo == 0) begin
      return "fc_ec";
    end
    return $sformatf("f%s_e%s", (combo / 2 == 0) ? "a" : "b", (combo % 2 == 0) ? "a" : "b");
  endfunction

  // a second loss before the next alignment keeps the first one's stop
  function automatic void alignment_lost(input int tolerance);
    last_loss_cycle = now_cycle();
    if (loss_cycle < 0) begin
      loss_cycle = last_loss_cycle;
      kill_until = loss_cycle + tolerance;
      kill_dropped = 1'b0;
      loss_uncertain = 1'b0;
    end
  endfunction

  // a loss that the design will find at a time of its own (a drifting lane): frames go on as
  // before until the stream stops, and none after
  function automatic void alignment_lost_later(input int tolerance);
    alignment_lost(tolerance);
    loss_uncertain = 1'b1;
    cached_frame = -1;
  endfunction

  function automatic void new_alignment(input longint strobe_cycle, input int release_count, input bit expect_ok);
    cur_s = strobe_cycle;
    cap_pop0 = strobe_cycle + release_count + 3 + FIRST_POP + 1;
    cur_release = release_count;
    align_live = expect_ok;
    align_serial = align_serial + 1;
    loss_cycle = -1;
    kill_until = -1;
    kill_dropped = 1'b0;
    cached_frame = -1;
    first_beat_cycle = -1;
    first_beat_frame = -1;
    rx_frame = -1;
  endfunction

  function automatic int first_kept_frame(input int limit);
    for (int j = 0; j <= limit; j++) begin
      if (frame_keep(j) == 1) begin
        return j;
      end
    end
    return -1;
  endfunction

  // one beat position of a kept frame
  function automatic void check_beat(input longint c, input int j, input int pos, input bit last,
                                     input logic [7:0] user, input logic [63:0] data);
    logic [7:0] user_expected;
    logic [3:0] surviving;
    if (pos == 0 || rx_frame != j) begin
      rx_frame = j;
      rx_mask = frame_combos(j);
      rx_mask_reported = 1'b0;
      rx_missing_reported = 1'b0;
      if (pos != 0) begin
        fail($sformatf("frame %0d starts at beat %0d instead of beat 0", j, pos));
        rx_mask = 4'h0;
      end
    end
    user_expected = (pos % 2 == 0) ? 8'(pos / 2) : 8'(128 + pos / 2);
    if (user !== user_expected) begin
      fail($sformatf("frame %0d beat %0d: tuser %0d, expected %0d", j, pos, user, user_expected));
    end
    if (last !== (pos == FRAME_CYCLES - 1)) begin
      fail($sformatf("frame %0d beat %0d: tlast %0b", j, pos, last));
    end
    if (rx_mask != 4'h0) begin
      surviving = 4'h0;
      for (int k = 0; k < 4; k++) begin
        if (rx_mask[k] && expected_beat(k, j, pos) === data) begin
          surviving[k] = 1'b1;
        end
      end
      if (surviving == 4'h0) begin
        if (!rx_mask_reported) begin
          int k0;
          k0 = 0;
          for (int k = 3; k >= 0; k--) begin
            if (rx_mask[k]) begin
              k0 = k;
            end
          end
          fail($sformatf("frame %0d (vector frame %0d) channel %0d feedlines %0d,%0d: tdata %016h, expected %016h (%s)",
                         j, j % PERIOD_FRAMES, pos / 2, (pos % 2) * 2, (pos % 2) * 2 + 1, data,
                         expected_beat(k0, j, pos), combo_name(k0)));
          rx_mask_reported = 1'b1;
        end
      end else begin
        rx_mask = surviving;
      end
    end
    rx_beats[pos] = data;
    if (pos == FRAME_CYCLES - 1) begin
      frames_received = frames_received + 1;
      if (rx_mask != 4'h0 && !rx_mask_reported) begin
        frames_data_checked = frames_data_checked + 1;
        vector_frames_checked[j % PERIOD_FRAMES] = 1'b1;
        if (rx_mask != last_combos) begin
          $display("frame %0d at cycle %0d matches %s%s", j, c - FRAME_CYCLES + 1, combo_name(first_combo(rx_mask)),
                   (rx_mask & (rx_mask - 1)) != 0 ? " and others" : "");
          last_combos = rx_mask;
        end
      end
      if (rx_mask_reported) begin
        report_frame(j);
      end
    end
  endfunction

  // where a wrong frame differs from each expectation, to tell a mix-up from a corruption
  function automatic void report_frame(input int j);
    string line;
    int best;
    int best_count;
    best = 0;
    best_count = 1000;
    line = "";
    for (int k = 0; k < 4; k++) begin
      int wrong;
      wrong = 0;
      for (int pos = 0; pos < FRAME_CYCLES; pos++) begin
        if (rx_beats[pos] !== expected_beat(k, j, pos)) begin
          wrong = wrong + 1;
        end
      end
      line = {line, $sformatf(" %s %0d", combo_name(k), wrong)};
      if (wrong < best_count) begin
        best = k;
        best_count = wrong;
      end
    end
    $display("  frame %0d, beats differing from each expectation:%s", j, line);
    line = "";
    for (int pos = 0; pos < FRAME_CYCLES; pos++) begin
      for (int half = 0; half < 2; half++) begin
        if (rx_beats[pos][32 * half +: 32] !== expected_beat(best, j, pos)[32 * half +: 32]) begin
          line = {line, $sformatf(" p%0d.k%0d", (pos % 2) * 2 + half, pos / 2)};
        end
      end
    end
    $display("  samples differing from %s:%s", combo_name(best), line);
  endfunction

  function automatic void log_beat(input longint c, input logic [7:0] user, input logic [63:0] data);
    beat_cycle[int'(beat_total % BEAT_LOG)] = c;
    beat_user[int'(beat_total % BEAT_LOG)] = user;
    beat_data[int'(beat_total % BEAT_LOG)] = data;
    beat_total = beat_total + 1;
    if (c >= rate_from && c < rate_to) begin
      rate_beats = rate_beats + 1;
    end
  endfunction

  // tvalid edges, with +trace_valid
  bit trace_valid;
  bit valid_before;

  initial begin
    trace_valid = $test$plusargs("trace_valid");
    valid_before = 1'b0;
  end

  always @(posedge core_clk) begin
    if (trace_valid && checking && (m_axis_tvalid === 1'b1) != valid_before) begin
      $display("trace: cycle %0d tvalid %0b tuser %0d", cycle, m_axis_tvalid, m_axis_tuser);
    end
    valid_before = (m_axis_tvalid === 1'b1);
  end

  // the stream check itself, once per core cycle
  always @(posedge core_clk) begin
    longint c;
    longint rel;
    bit expected;
    bit either;
    int j;
    int pos;
    bit v;
    c = cycle;
    v = (m_axis_tvalid === 1'b1);
    if (checking && !run_over) begin
      expected = 1'b0;
      either = 1'b0;
      j = -1;
      pos = 0;

      // learn the latency from the first beat of the run
      if (v && latency_rel < 0 && cur_s >= 0 && align_live && loss_cycle < 0) begin
        int first;
        first = first_kept_frame(int'((c - cur_s) / FRAME_CYCLES) + 1);
        if (first < 0) begin
          fail("valid beat before any frame of the window was kept");
        end else begin
          latency_rel = c - cur_s - cur_release - FRAME_CYCLES * first;
          $display("first beat at cycle %0d: frame %0d, %0d cycles after the strobe, release-to-frame-0 latency %0d",
                   c, first, c - cur_s, latency_rel);
        end
      end

      if (cur_s >= 0 && align_live && latency_rel >= 0) begin
        rel = c - cur_s - cur_release - latency_rel;
        if (rel >= 0) begin
          j = int'(rel / FRAME_CYCLES);
          pos = int'(rel % FRAME_CYCLES);
          if (j != cached_frame) begin
            cached_frame = j;
            cached_keep = frame_keep(j);
          end
          expected = (cached_keep == 1);
        end
      end

      // after an alignment loss the stream may stop at any beat, then stays quiet
      if (loss_cycle >= 0 && c >= loss_cycle) begin
        if (c < kill_until && !kill_dropped) begin
          either = expected;
        end
        expected = 1'b0;
      end

      if (v) begin
        if (expected || either) begin
          if (first_beat_cycle < 0) begin
            first_beat_cycle = c;
            first_beat_frame = j;
            if (first_latency_figure < 0 && cur_release == RELEASE_RESET) begin
              first_latency_figure = c - cur_s;
            end
          end
          check_beat(c, j, pos, m_axis_tlast, m_axis_tuser, m_axis_tdata);
          rx_unexpected_reported = 1'b0;
        end else begin
          beats_unexpected = beats_unexpected + 1;
          unexpected_run = unexpected_run + 1;
          if (!rx_unexpected_reported) begin
            fail($sformatf("valid beat outside a kept frame (tuser %0d, tlast %0b), %0d cycles after the last loss of alignment%s",
                           m_axis_tuser, m_axis_tlast, c - last_loss_cycle,
                           (cur_s >= 0 && latency_rel >= 0) ? $sformatf(", frame %0d beat %0d of the current alignment", j, pos) : ""));
            rx_unexpected_reported = 1'b1;
          end
        end
        log_beat(c, m_axis_tuser, m_axis_tdata);
      end else begin
        if (unexpected_run > 0) begin
          $display("  the unexpected run held %0d valid beats", unexpected_run);
          unexpected_run = 0;
        end
        rx_unexpected_reported = 1'b0;
        if (either) begin
          kill_dropped = 1'b1;
          if (pos != 0) begin
            note($sformatf("frame %0d cut at beat %0d after the alignment was lost", j, pos));
          end
        end else if (expected) begin
          beats_missing = beats_missing + 1;
          if (!rx_missing_reported || pos == 0) begin
            fail($sformatf("missing beat: frame %0d beat %0d expected", j, pos));
            rx_missing_reported = 1'b1;
          end
        end
      end
    end
  end

  // port values in reset
  bit hreset_held;
  int core_reset_edges;

  initial begin
    hreset_held = 1'b0;
    core_reset_edges = 0;
  end

  always @(posedge hclk) begin
    if (checking && !run_over && hreset_held && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("HREADYOUT %0b HRESP %0b during hresetn, expected 1 and 0", hreadyout, hresp));
    end
    hreset_held = !hresetn;
  end

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (checking && !run_over && core_reset_edges > 4 && (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0)) begin
      fail($sformatf("tvalid %0b tlast %0b in core reset", m_axis_tvalid, m_axis_tlast));
    end
  end

  //--------------------------------------------------------------------------------------------
  // register access

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "aborted";
      default: return "no response";
    endcase
  endfunction

  task automatic bus_run(input bit now);
    if (u_ahb.busy) begin
      fail("bench: two threads on the AHB master");
    end
    u_ahb.execute(now);
  endtask

  // One process serves every register access, so that its code is built once.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_ERROR = 3;

  bit          op_request;
  int          op_kind;
  bit          op_write;
  logic [31:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic [2:0]  op_size;
  bit          op_hclk;
  string       op_what;
  logic [31:0] op_rdata;
  longint      op_start;
  longint      op_ack;

  task automatic reg_op(input int kind, input bit write, input logic [31:0] addr, input logic [31:0] data,
                        input logic [31:0] mask, input logic [2:0] size, input bit hclk_decided,
                        input string what);
    op_kind = kind;
    op_write = write;
    op_addr = addr;
    op_data = data;
    op_mask = mask;
    op_size = size;
    op_hclk = hclk_decided;
    op_what = what;
    op_request = 1'b1;
    wait (!op_request);
  endtask

  task automatic serve_reg_op();
    int resp;
    u_ahb.clear();
    u_ahb.push(2'b10, op_write, op_addr, op_write ? op_data : 32'($urandom), op_size, 1'b1, 0);
    bus_run(1'b0);
    resp = u_ahb.q_resp[0];
    op_rdata = u_ahb.q_rdata[0];
    op_start = cycle_at(u_ahb.q_start_ns[0]);
    op_ack = cycle_at(u_ahb.q_done_ns[0]);
    if (op_kind == OP_ERROR) begin
      if (resp != RESP_ERROR) begin
        fail($sformatf("%s: %s of 0x%08h size %0d got %s, expected ERROR", op_what, op_write ? "write" : "read",
                       op_addr, op_size, resp_name(resp)));
      end else if (op_hclk && u_ahb.q_waits[0] != 1) begin
        fail($sformatf("%s: ERROR for 0x%08h came after %0d wait cycles, expected the bare two-cycle response",
                       op_what, op_addr, u_ahb.q_waits[0] - 1));
      end
    end else if (resp != RESP_OKAY) begin
      fail($sformatf("%s of 0x%04h: %s, expected OKAY", op_write ? "write" : "read", op_addr[15:0], resp_name(resp)));
    end else if (op_kind == OP_CHECK && (op_rdata & op_mask) !== (op_data & op_mask)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     op_what, op_addr[15:0], op_rdata, op_data, op_mask));
    end
  endtask

  initial begin
    op_request = 1'b0;
    forever begin
      wait (op_request);
      serve_reg_op();
      op_request = 1'b0;
    end
  end

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    reg_op(OP_WRITE, 1'b1, addr, data, 32'h0, 3'b010, 1'b0, "");
  endtask

  task automatic reg_write_timed(input logic [31:0] addr, input logic [31:0] data,
                                 output longint start_cycle, output longint ack_cycle);
    reg_op(OP_WRITE, 1'b1, addr, data, 32'h0, 3'b010, 1'b0, "");
    start_cycle = op_start;
    ack_cycle = op_ack;
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    reg_op(OP_READ, 1'b0, addr, 32'h0, 32'h0, 3'b010, 1'b0, "");
    data = op_rdata;
  endtask

  task automatic reg_check(input logic [31:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    reg_op(OP_CHECK, 1'b0, addr, expected, mask, 3'b010, 1'b0, what);
  endtask

  // ERROR decided in the hclk domain: the two-cycle response and nothing before it
  task automatic expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size,
                              input bit hclk_decided, input string what);
    reg_op(OP_ERROR, write, addr, 32'($urandom), 32'h0, size, hclk_decided, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls,
                             input string what, output logic [31:0] status);
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if ((status & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS 0x%08h after %0d polls, waiting for 0x%08h under mask 0x%08h",
                   what, status, polls, value, mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_links();
    logic [31:0] status;
    wait_status(32'h0000_0F00, 32'h0000_0F00, 80, "block lock on all lanes", status);
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] value;
    for (int i = 0; i < 60; i++) begin
      reg_read(ADDR_HSTATUS, value);
      if (value[0] == 1'b0) begin
        return;
      end
    end
    fail("HSTATUS.CORE_RESET still set 60 reads after core_rst_n rose");
  endtask

  //--------------------------------------------------------------------------------------------
  // coefficients

  function automatic logic [31:0] fir_addr(input int branch, input bit high);
    return ADDR_FIR + 32'(8 * branch) + (high ? 32'h4 : 32'h0);
  endfunction

  function automatic logic [31:0] eq_addr(input int part, input int channel, input bit high);
    return ADDR_EQ + 32'(32'h200 * part) + 32'(8 * channel) + (high ? 32'h4 : 32'h0);
  endfunction

  task automatic run_writes(input string what);
    bus_run(1'b0);
    for (int i = 0; i < u_ahb.queued; i++) begin
      if (u_ahb.q_resp[i] != RESP_OKAY) begin
        fail($sformatf("%s: write to 0x%04h got %s", what, u_ahb.q_addr[i][15:0], resp_name(u_ahb.q_resp[i])));
      end
    end
    u_ahb.clear();
  endtask

  // a whole set into the loading bank, back to back
  task automatic load_fir(input int set);
    int bank;
    bank = 1 - fir_active;
    fir_bank_set[bank] = SET_NONE;
    u_ahb.clear();
    for (int b = 0; b < CHANNELS; b++) begin
      u_ahb.push_write(fir_addr(b, 1'b0), fir_coef[set][b][31:0]);
      u_ahb.push_write(fir_addr(b, 1'b1), fir_coef[set][b][63:32]);
      if (u_ahb.queued >= 32) begin
        run_writes("FIR coefficient load");
      end
    end
    if (u_ahb.queued > 0) begin
      run_writes("FIR coefficient load");
    end
    fir_bank_set[bank] = set;
  endtask

  task automatic load_eq(input int set);
    int bank;
    bank = 1 - eq_active;
    eq_bank_set[bank] = SET_NONE;
    u_ahb.clear();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        u_ahb.push_write(eq_addr(p, k, 1'b0), eq_coef[set][p][k][31:0]);
        u_ahb.push_write(eq_addr(p, k, 1'b1), eq_coef[set][p][k][63:32]);
        if (u_ahb.queued >= 32) begin
          run_writes("EQ coefficient load");
        end
      end
    end
    if (u_ahb.queued > 0) begin
      run_writes("EQ coefficient load");
    end
    eq_bank_set[bank] = set;
  endtask

  // both stores at once, low and high halves of the two regions interleaved
  task automatic load_interleaved(input int fir_set, input int eq_set);
    int fir_bank;
    int eq_bank;
    fir_bank = 1 - fir_active;
    eq_bank = 1 - eq_active;
    fir_bank_set[fir_bank] = SET_NONE;
    eq_bank_set[eq_bank] = SET_NONE;
    u_ahb.clear();
    for (int i = 0; i < 4 * CHANNELS; i++) begin
      int p;
      int k;
      p = i / CHANNELS;
      k = i % CHANNELS;
      u_ahb.push_write(eq_addr(p, k, 1'b0), eq_coef[eq_set][p][k][31:0]);
      if (p == 0) begin
        u_ahb.push_write(fir_addr(k, 1'b0), fir_coef[fir_set][k][31:0]);
      end
      u_ahb.push_write(eq_addr(p, k, 1'b1), eq_coef[eq_set][p][k][63:32]);
      if (p == 0) begin
        u_ahb.push_write(fir_addr(k, 1'b1), fir_coef[fir_set][k][63:32]);
      end
      if (u_ahb.queued >= 32) begin
        run_writes("interleaved coefficient load");
      end
    end
    if (u_ahb.queued > 0) begin
      run_writes("interleaved coefficient load");
    end
    fir_bank_set[fir_bank] = fir_set;
    eq_bank_set[eq_bank] = eq_set;
  endtask

  task automatic check_fir_readback(input int set, input string what);
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int b = 0; b < CHANNELS; b++) begin
      reg_read(fir_addr(b, 1'b0), data);
      if (data !== fir_coef[set][b][31:0]) begin
        wrong = wrong + 1;
      end
      reg_read(fir_addr(b, 1'b1), data);
      if (data !== fir_coef[set][b][63:32]) begin
        wrong = wrong + 1;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d of 128 FIR coefficient halves read back wrong from the loading bank", what, wrong));
    end
  endtask

  // swaps complete once they have taken effect
  task automatic swap_body(input bit eq, input int max_cycles, output longint start_cycle, output longint ack_cycle);
    logic [31:0] status;

    // the model knows of the swap while it is on the bus
    if (eq) begin
      eq_swap_start[eq_swaps] = now_cycle();
      eq_swap_ack[eq_swaps] = -1;
      eq_swaps = eq_swaps + 1;
    end else begin
      fir_swap_start[fir_swaps] = now_cycle();
      fir_swap_ack[fir_swaps] = -1;
      fir_swaps = fir_swaps + 1;
    end
    reg_write_timed(ADDR_CMD, eq ? CMD_EQ_SWAP : CMD_FIR_SWAP, start_cycle, ack_cycle);
    if (eq) begin
      eq_swap_start[eq_swaps - 1] = start_cycle;
      eq_swap_ack[eq_swaps - 1] = ack_cycle;
      eq_active = 1 - eq_active;
    end else begin
      fir_swap_start[fir_swaps - 1] = start_cycle;
      fir_swap_ack[fir_swaps - 1] = ack_cycle;
      fir_active = 1 - fir_active;
    end
    if (ack_cycle - start_cycle > max_cycles) begin
      fail($sformatf("%s swap took %0d core cycles, the bound here is %0d", eq ? "EQ" : "FIR",
                     ack_cycle - start_cycle, max_cycles));
    end
    read_status(status);
    if (status[ST_FIR_BANK] !== 1'(fir_active) || status[ST_EQ_BANK] !== 1'(eq_active)) begin
      fail($sformatf("after the %s swap STATUS shows FIR_BANK %0b EQ_BANK %0b, expected %0d %0d",
                     eq ? "EQ" : "FIR", status[ST_FIR_BANK], status[ST_EQ_BANK], fir_active, eq_active));
    end
  endtask

  // set A active in both stores, loaded with no window open
  task automatic load_active_a();
    longint s;
    longint a;
    load_fir(SET_A);
    load_eq(SET_A);
    swap(1'b0, 200, s, a);
    swap(1'b1, 200, s, a);
  endtask

  //--------------------------------------------------------------------------------------------
  // alignment

  real    arrival_offset;
  bit     calibrated;
  real    lane_offset_ns [4];
  int     release_now;
  real    marker_due_ns [4];
  int     alignments_done;
  real    fixed_lead_ns;
  logic [31:0] last_arrival [4];
  bit     double_arm;
  int     strobe_cycles;
  int     strobe_delay;
  bit     watch_release;
  int     watch_lead;
  int     armed_lane_reset;
  logic [3:0] arrival_hold;

  task automatic arm();
    logic [31:0] status;
    longint s;
    longint a;
    logic [31:0] arrival;
    logic [31:0] arrival_before [4];
    for (int p = 0; p < 4; p++) begin
      if (arrival_hold[p]) begin
        reg_read(ADDR_ARRIVAL + 32'(4 * p), arrival_before[p]);
      end
    end
    alignment_lost(4000);
    reg_write_timed(ADDR_CMD, CMD_ARM, s, a);
    if (kill_until > a + 16) begin
      kill_until = a + 16;
    end
    if (double_arm) begin
      reg_write(ADDR_CMD, CMD_ARM);
      double_arm = 1'b0;
    end
    wait_status((32'h1 << ST_ARMED) | (32'h1 << ST_REALIGNING), 32'h1 << ST_ARMED, 40, "ARM", status);
    if (status[ST_ALIGNED] || status[ST_WINDOW] || status[ST_DP_RUN] || status[15:12] != 4'h0 || status[19:16] != 4'h0) begin
      fail($sformatf("ARMED with STATUS 0x%08h: ALIGNED, WINDOW_ACTIVE, DP_RUN, LANE_FAULT and ALIGN_LATE must be clear", status));
    end
    for (int p = 0; p < 4; p++) begin
      reg_read(ADDR_ARRIVAL + 32'(4 * p), arrival);
      if (arrival[31]) begin
        fail($sformatf("ALIGN_ARRIVAL%0d 0x%08h still valid after an arm", p, arrival));
      end else if (arrival_hold[p] && arrival[9:0] != arrival_before[p][9:0]) begin
        fail($sformatf("ALIGN_ARRIVAL%0d 0x%08h after an arm, 0x%08h before it: an arm clears bit 31 only",
                       p, arrival, arrival_before[p]));
      end
    end
    arrival_hold = 4'h0;
  endtask

  // STATUS back to back across the release check with the window closed: DP_RUN stays 0 while
  // ALIGNED rises
  task automatic watch_dp_run(input longint release_cycle, input int lead);
    int ahead;
    int behind;
    wait_until_cycle(release_cycle - lead);
    u_ahb.clear();
    for (int i = 0; i < 5; i++) begin
      u_ahb.push_read(ADDR_STATUS);
    end
    bus_run(1'b0);
    ahead = 0;
    behind = 0;
    for (int i = 0; i < 5; i++) begin
      if (u_ahb.q_resp[i] != RESP_OKAY) begin
        fail($sformatf("STATUS read %0d across the release check: %s", i, resp_name(u_ahb.q_resp[i])));
      end else if (u_ahb.q_rdata[i][ST_DP_RUN] || u_ahb.q_rdata[i][ST_WINDOW]) begin
        fail($sformatf("STATUS 0x%08h across the release check with no window requested", u_ahb.q_rdata[i]));
      end else if (u_ahb.q_rdata[i][ST_ALIGNED]) begin
        behind = behind + 1;
      end else begin
        ahead = ahead + 1;
      end
    end
    if (ahead == 0 || behind == 0) begin
      fail($sformatf("bench timing: %0d STATUS reads before ALIGNED rose and %0d after", ahead, behind));
    end
    u_ahb.clear();
  endtask

  // ARM, strobe, one marker per lane; the latest lane (offset 0) lands margin cycles before the release
  task automatic align_body(input int release_count, input bit expect_ok, input logic [3:0] expect_late,
                            input real margin_cycles, input bit quiet, output bit aligned_ok);
    real lead_ns;
    real t_s;
    longint s_cycle;
    logic [31:0] status;
    logic [31:0] arrival [4];
    real measured [4];
    real highest;
    logic [3:0] late;
    string line;

    arm();
    if (armed_lane_reset >= 0) begin
      // harmless while ARMED as long as the lane locks again before its marker
      lane_rst_n[armed_lane_reset] = 1'b0;
      #(5.0 * LANE_NS);
      lane_rst_n[armed_lane_reset] = 1'b1;
      armed_lane_reset = -1;
      wait_links();
    end
    if (release_count != release_now) begin
      reg_write(ADDR_RELEASE, 32'(release_count));
      release_now = release_count;
    end
    lead_ns = (real'(release_count) - margin_cycles - arrival_offset) * CORE_NS;
    if (fixed_lead_ns >= 0.0) begin
      lead_ns = fixed_lead_ns;
    end
    if (lead_ns < CORE_NS) begin
      note("markers would go out ahead of the strobe; sent right after it instead");
      lead_ns = CORE_NS;
    end
    wait_cycles(strobe_delay + 1);
    strobe_delay = 0;
    t_s = $realtime + CORE_NS;
    for (int p = 0; p < 4; p++) begin
      marker_due_ns[p] = t_s + lead_ns + lane_offset_ns[p];
      lane_schedule_marker(p, marker_due_ns[p]);
    end
    #(CORE_DRIVE_NS);
    align_strobe = 1'b1;
    @(posedge core_clk);
    s_cycle = cycle;
    new_alignment(s_cycle, release_count, expect_ok);
    repeat (strobe_cycles - 1) @(posedge core_clk);
    strobe_cycles = 1;
    #(CORE_DRIVE_NS);
    align_strobe = 1'b0;
    if (watch_release) begin
      watch_dp_run(s_cycle + release_count + 3, watch_lead);
      watch_release = 1'b0;
    end

    // after the release check, and after every marker has gone out
    for (int p = 0; p < 4; p++) begin
      while (lane_busy(p)) begin
        @(posedge core_clk);
      end
    end
    wait_until_cycle(s_cycle + release_count + 3 + 6 + 12);
    read_status(status);
    for (int p = 0; p < 4; p++) begin
      reg_read(ADDR_ARRIVAL + 32'(4 * p), arrival[p]);
    end
    late = status[19:16];
    aligned_ok = status[ST_ALIGNED];
    for (int p = 0; p < 4; p++) begin
      last_arrival[p] = arrival[p];
    end
    alignments_done = alignments_done + 1;

    // what the arrival counts say about each marker
    highest = -1.0e9;
    line = "";
    for (int p = 0; p < 4; p++) begin
      measured[p] = real'(arrival[p][9:0]) - (lane_marker_launch(p) - t_s) / CORE_NS;
      line = {line, $sformatf(" lane%0d %0.2f ns/%s%0d", p, lane_marker_launch(p) - t_s,
                              arrival[p][31] ? "" : "invalid ", arrival[p][9:0])};
      if (arrival[p][31] && measured[p] > highest) begin
        highest = measured[p];
      end
    end
    if (!quiet) begin
      $display("alignment %0d: strobe cycle %0d, ALIGN_RELEASE %0d, marker launch / arrival:%s, STATUS 0x%08h",
               alignments_done, s_cycle, release_count, line, status);
    end

    if (expect_ok) begin
      if (!aligned_ok || late != 4'h0 || status[15:12] != 4'h0) begin
        if (!quiet) begin
          fail($sformatf("alignment %0d failed: STATUS 0x%08h (ALIGN_LATE %04b, LANE_FAULT %04b)",
                         alignments_done, status, late, status[15:12]));
        end
        align_live = 1'b0;
      end
    end else begin
      if (aligned_ok) begin
        fail($sformatf("alignment %0d succeeded although a marker was late", alignments_done));
      end
      if (expect_late != 4'h0 && late != expect_late) begin
        fail($sformatf("ALIGN_LATE %04b, expected %04b", late, expect_late));
      end
      align_live = 1'b0;
    end

    // The release rule seen from outside: a lane is aligned when its marker was seen by the
    // release (A <= R), unless it was seen so early that the buffer filled before the release,
    // which happens from R - A = 25 or 26 on. Lanes in between are not judged.
    for (int p = 0; p < 4; p++) begin
      int ahead;
      ahead = release_count - int'(arrival[p][9:0]);
      if (!arrival[p][31] || ahead < 0 || ahead >= 27) begin
        if (!late[p]) begin
          fail($sformatf("lane %0d aligned with ALIGN_ARRIVAL 0x%08h and ALIGN_RELEASE %0d", p, arrival[p], release_count));
        end
      end else if (ahead <= 22 && late[p]) begin
        fail($sformatf("lane %0d late with ALIGN_ARRIVAL 0x%08h and ALIGN_RELEASE %0d", p, arrival[p], release_count));
      end
    end

    // equal lane pipelines: arrival minus launch is the same on every lane within the synchronizer's cycle
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (arrival[p][31] && arrival[q][31] && (measured[p] - measured[q] > 2.5 || measured[q] - measured[p] > 2.5)) begin
          fail($sformatf("arrival minus marker launch differs between lanes %0d and %0d: %0.2f and %0.2f cycles",
                         p, q, measured[p], measured[q]));
        end
      end
    end
    if (highest > -1.0e8) begin
      if (!calibrated) begin
        arrival_offset = highest;
        calibrated = 1'b1;
        $display("marker launch to arrival count: %0.2f core cycles", arrival_offset);
      end else if (highest > arrival_offset + 2.5 || highest < arrival_offset - 3.5) begin
        fail($sformatf("marker launch to arrival moved from %0.2f to %0.2f cycles", arrival_offset, highest));
      end
    end
  endtask

  // the first alignment of a run also measures the lane pipeline; its markers land about
  // eight cycles ahead of the release, so a guess that is a few cycles off still aligns
  task automatic align_first(input int release_count);
    bit ok;
    arrival_offset = 12.0;
    calibrated = 1'b0;
    align(release_count, 1'b1, 4'h0, 8.0, 1'b1, ok);
    if (!calibrated) begin
      fail("no marker arrival was recorded");
      return;
    end
    align(release_count, 1'b1, 4'h0, 4.0, 1'b0, ok);
  endtask

  task automatic set_offsets(input real o0, input real o1, input real o2, input real o3);
    lane_offset_ns[0] = o0;
    lane_offset_ns[1] = o1;
    lane_offset_ns[2] = o2;
    lane_offset_ns[3] = o3;
  endtask

  // strobes outside ARMED are ignored, so the stream runs on
  task automatic stray_strobes(input int count);
    for (int i = 0; i < count; i++) begin
      wait_cycles(37 + 11 * i);
      #(CORE_DRIVE_NS);
      align_strobe = 1'b1;
      wait_cycles(1 + i % 3);
      #(CORE_DRIVE_NS);
      align_strobe = 1'b0;
    end
  endtask

  // the first beat of the current alignment
  task automatic wait_first_beat(input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (first_beat_cycle < 0 && cycle < deadline) begin
      @(posedge core_clk);
    end
    if (first_beat_cycle < 0) begin
      fail($sformatf("no output within %0d cycles of the alignment", limit_cycles));
    end
  endtask

  task automatic report_marker_latency();
    string line;
    line = "";
    if (first_beat_cycle < 0) begin
      return;
    end
    for (int p = 0; p < 4; p++) begin
      line = {line, $sformatf(" %0.2f", (real'(first_beat_cycle + 1) * CORE_NS - CORE_HALF_NS) - lane_marker_launch(p))};
    end
    $display("alignment %0d: first beat %0d cycles after the strobe (frame %0d); marker launch to first beat, ns:%s",
             alignments_done, first_beat_cycle - cur_s, first_beat_frame, line);
  endtask

  //--------------------------------------------------------------------------------------------
  // window

  // CTRL.WINDOW written well inside a frame, so that the boundary it acts on is known
  task automatic set_window(input bit value);
    longint s;
    longint a;
    longint rel;
    if (cur_s >= 0 && align_live) begin
      rel = now_cycle() - input_boundary(0);
      if (rel < 0) begin
        wait_cycles(int'(-rel) + 24);
      end else if (rel % FRAME_CYCLES < 20 || rel % FRAME_CYCLES > 44) begin
        wait_cycles(int'((FRAME_CYCLES + 24 - rel % FRAME_CYCLES) % FRAME_CYCLES));
      end
    end
    reg_write_timed(ADDR_CTRL, 32'(value), s, a);
    window_event(s, a, value);
  endtask

  // frame of the current alignment at whose boundary the window opened or closed
  function automatic int window_open_frame(input int after);
    for (int j = after; j < after + 200; j++) begin
      if (frame_keep(j) == 1) begin
        return j - FLUSH_FRAMES;
      end
    end
    return -1;
  endfunction

  function automatic int window_close_frame(input int after);
    for (int j = after; j < after + 400; j++) begin
      if (frame_keep(j) == 0) begin
        return j;
      end
    end
    return -1;
  endfunction

  // output frames of the current alignment that leave by a cycle
  task automatic wait_output_frame(input int j);
    wait_until_cycle(output_start(j) + FRAME_CYCLES + 2);
  endtask

  //--------------------------------------------------------------------------------------------
  // capture

  logic [31:0] cap_cfg_now;
  longint cap1_start;
  longint cap_pop0;

  task automatic cap_config(input logic [31:0] value);
    reg_write(ADDR_CAP_CFG, value);
    cap_cfg_now = value;
  endtask

  task automatic cap_trigger(input int buffer, output longint start_cycle, output longint ack_cycle);
    reg_write_timed(ADDR_CMD, buffer == 0 ? CMD_CAP0 : CMD_CAP1, start_cycle, ack_cycle);
  endtask

  task automatic cap_wait_done(input int buffer, input int polls, output bit done);
    logic [31:0] status;
    wait_status(32'h1 << (ST_CAP0_BUSY + buffer), 32'h0, polls, $sformatf("capture %0d to finish", buffer), status);
    done = status[ST_CAP0_DONE + buffer];
    if (!done || status[ST_CAP0_BUSY + buffer]) begin
      fail($sformatf("capture %0d: STATUS 0x%08h after recording, expected BUSY 0 and DONE 1", buffer, status));
    end
  endtask

  // words read back: both ends and a spread in between
  function automatic bit cap_word_sampled(input int w, input int count);
    return (w < 4) || (w >= count - 4) || (w % 17 == 5);
  endfunction

  task automatic cap_read_word(input int buffer, input int w, output logic [63:0] word);
    u_ahb.clear();
    u_ahb.push_read((buffer == 0 ? ADDR_CAP0 : ADDR_CAP1) + 32'(8 * w));
    u_ahb.push_read((buffer == 0 ? ADDR_CAP0 : ADDR_CAP1) + 32'(8 * w + 4));
    bus_run(1'b0);
    for (int i = 0; i < 2; i++) begin
      if (u_ahb.q_resp[i] != RESP_OKAY) begin
        fail($sformatf("capture %0d word %0d: read got %s", buffer, w, resp_name(u_ahb.q_resp[i])));
      end
    end
    word = {u_ahb.q_rdata[1], u_ahb.q_rdata[0]};
  endtask

  // buffer 0 against the elastic-buffer words of one partition; first word index within [lo, hi]
  task automatic cap_check0_body(input int part, input longint lo, input longint hi, input int count, input string what);
    logic [31:0] counts;
    logic [63:0] got [256];
    bit sampled [256];
    int stored;
    int hits;
    longint first;
    reg_read(ADDR_CAP_COUNT, counts);
    stored = int'(counts[8:0]);
    if (count >= 0 && stored != count) begin
      fail($sformatf("%s: CAP_COUNT buffer 0 holds %0d words, expected %0d", what, stored, count));
    end
    if (stored > 256) begin
      stored = 256;
    end
    for (int w = 0; w < stored; w++) begin
      sampled[w] = cap_word_sampled(w, stored);
      if (sampled[w]) begin
        cap_read_word(0, w, got[w]);
      end
    end
    hits = 0;
    first = -1;
    if (lo < 0) begin
      lo = 0;
    end
    for (longint k = lo; k <= hi; k++) begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < stored; w++) begin
        if (sampled[w] && got[w] !== tap_word(part, k + w)) begin
          same = 1'b0;
        end
      end
      if (same) begin
        hits = hits + 1;
        if (first < 0) begin
          first = k;
        end
      end
    end
    if (stored > 0 && hits == 0) begin
      fail($sformatf("%s: buffer 0 does not hold partition %0d's words from any start in [%0d, %0d] (word 0 %016h, expected %016h at %0d)",
                     what, part, lo, hi, got[0], tap_word(part, lo), lo));
    end else if (stored > 0) begin
      $display("%s: buffer 0 holds %0d words of partition %0d from word %0d%s", what, stored, part, first,
               hits > 1 ? " (the stream repeats, start not unique)" : "");
    end
  endtask

  // buffer 1 against the logged beats; first stored beat at or after cycle lo, no later than hi
  task automatic cap_check1_body(input longint lo, input longint hi, input int mode, input int channel,
                                 input int count, input string what);
    logic [31:0] counts;
    logic [63:0] got [256];
    bit sampled [256];
    int stored;
    bit found;
    longint oldest;
    reg_read(ADDR_CAP_COUNT, counts);
    stored = int'(counts[24:16]);
    if (count >= 0 && stored != count) begin
      fail($sformatf("%s: CAP_COUNT buffer 1 holds %0d words, expected %0d", what, stored, count));
    end
    if (stored > 256) begin
      stored = 256;
    end
    for (int w = 0; w < stored; w++) begin
      sampled[w] = cap_word_sampled(w, stored);
      if (sampled[w]) begin
        cap_read_word(1, w, got[w]);
      end
    end
    found = 1'b0;
    oldest = (beat_total > BEAT_LOG) ? beat_total - BEAT_LOG : 0;
    for (longint b = oldest; b < beat_total && !found; b++) begin
      longint c;
      c = beat_cycle[int'(b % BEAT_LOG)];
      if (c >= lo && c <= hi && (mode == 0 || beat_user[int'(b % BEAT_LOG)] == 8'(channel))) begin
        // the run of beats this start would store
        logic [63:0] want [256];
        int n;
        longint previous;
        bit same;
        n = 0;
        previous = c - 1;
        for (longint x = b; x < beat_total && n < 256; x++) begin
          longint cx;
          cx = beat_cycle[int'(x % BEAT_LOG)];
          if (cx != previous + 1) begin
            break;
          end
          previous = cx;
          if (mode == 0 || beat_user[int'(x % BEAT_LOG)] == 8'(channel)) begin
            want[n] = beat_data[int'(x % BEAT_LOG)];
            n = n + 1;
          end
        end
        same = (n == stored);
        for (int w = 0; w < stored && w < n; w++) begin
          if (sampled[w] && got[w] !== want[w]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          found = 1'b1;
          cap1_start = c;
          $display("%s: buffer 1 holds %0d beats from cycle %0d", what, stored, c);
        end
      end
    end
    if (!found && stored > 0) begin
      fail($sformatf("%s: buffer 1 (%0d words, word 0 %016h) hits no run of output beats starting in cycles [%0d, %0d]",
                     what, stored, got[0], lo, hi));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // served tasks: the alignment, swap and capture checks also run in processes of their own

  bit     al_request;
  int     al_release;
  bit     al_expect_ok;
  logic [3:0] al_expect_late;
  real    al_margin;
  bit     al_quiet;
  bit     al_ok;

  task automatic align(input int release_count, input bit expect_ok, input logic [3:0] expect_late,
                       input real margin_cycles, input bit quiet, output bit aligned_ok);
    al_release = release_count;
    al_expect_ok = expect_ok;
    al_expect_late = expect_late;
    al_margin = margin_cycles;
    al_quiet = quiet;
    al_request = 1'b1;
    wait (!al_request);
    aligned_ok = al_ok;
  endtask

  bit     sw_request;
  bit     sw_eq;
  int     sw_max;
  longint sw_start;
  longint sw_ack;

  task automatic swap(input bit eq, input int max_cycles, output longint start_cycle, output longint ack_cycle);
    sw_eq = eq;
    sw_max = max_cycles;
    sw_request = 1'b1;
    wait (!sw_request);
    start_cycle = sw_start;
    ack_cycle = sw_ack;
  endtask

  bit     cc_request;
  bit     cc_buffer;
  int     cc_part;
  longint cc_lo;
  longint cc_hi;
  int     cc_mode;
  int     cc_channel;
  int     cc_count;
  string  cc_what;

  task automatic cap_check0(input int part, input longint lo, input longint hi, input int count, input string what);
    cc_buffer = 1'b0;
    cc_part = part;
    cc_lo = lo;
    cc_hi = hi;
    cc_count = count;
    cc_what = what;
    cc_request = 1'b1;
    wait (!cc_request);
  endtask

  task automatic cap_check1(input longint lo, input longint hi, input int mode, input int channel,
                            input int count, input string what);
    cc_buffer = 1'b1;
    cc_lo = lo;
    cc_hi = hi;
    cc_mode = mode;
    cc_channel = channel;
    cc_count = count;
    cc_what = what;
    cc_request = 1'b1;
    wait (!cc_request);
  endtask

  initial begin
    al_request = 1'b0;
    forever begin
      wait (al_request);
      align_body(al_release, al_expect_ok, al_expect_late, al_margin, al_quiet, al_ok);
      al_request = 1'b0;
    end
  end

  initial begin
    sw_request = 1'b0;
    forever begin
      wait (sw_request);
      swap_body(sw_eq, sw_max, sw_start, sw_ack);
      sw_request = 1'b0;
    end
  end

  initial begin
    cc_request = 1'b0;
    forever begin
      wait (cc_request);
      if (cc_buffer) begin
        cap_check1_body(cc_lo, cc_hi, cc_mode, cc_channel, cc_count, cc_what);
      end else begin
        cap_check0_body(cc_part, cc_lo, cc_hi, cc_count, cc_what);
      end
      cc_request = 1'b0;
    end
  end

  //--------------------------------------------------------------------------------------------
  // resets

  task automatic startup(input bit junk);
    real phase [4];
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    hresetn = 1'b0;
    align_strobe = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 19'h0;
    phase[0] = 0.3011;
    phase[1] = 1.2377;
    phase[2] = 2.1443;
    phase[3] = 3.0719;
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < STREAM_WORDS; w++) begin
        lane_set_word(p, w, lane_words[p][w]);
      end
      lane_start(p, phase[p], {26'h2A5_5A3C, 32'($urandom) | 32'h1}, junk);
    end

    // outputs are judged once the reset has had its synchronizer cycles
    wait_cycles(10);
    checking = 1'b1;
    wait_cycles(14);
    for (int p = 0; p < 4; p++) begin
      #(0.7);
      lane_rst_n[p] = 1'b1;
    end
    #(0.37);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
    wait_core_out_of_reset();

    // reset values
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after reset");
    reg_check(ADDR_HSTATUS, 32'h0, 32'hFFFF_FFFF, "HSTATUS out of reset");
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    reg_check(ADDR_RELEASE, 32'(RELEASE_RESET), 32'hFFFF_FFFF, "ALIGN_RELEASE after reset");
    reg_check(ADDR_CAP_CFG, 32'h0, 32'hFFFF_FFFF, "CAP_CFG after reset");
    reg_check(ADDR_CAP_COUNT, 32'h0, 32'hFFFF_FFFF, "CAP_COUNT after reset");
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_F0FF, "STATUS after reset");
    for (int p = 0; p < 4; p++) begin
      reg_check(ADDR_ARRIVAL + 32'(4 * p), 32'h0, 32'h8000_0000, "ALIGN_ARRIVAL valid after reset");
      reg_check(ADDR_ARRIVAL + 32'(4 * p), 32'h0, 32'h7FFF_FC00, "ALIGN_ARRIVAL unused bits");
    end
    release_now = RELEASE_RESET;
    cap_cfg_now = 32'h0;
  endtask

  // one lane reset in mid-traffic, then realignment at the same latency
  task automatic reset_lane(input int p, input real before_core_edge_ns, input bit aligned_before, input bit realign);
    logic [31:0] status;
    bit ok;
    @(posedge core_clk);
    #(CORE_NS - before_core_edge_ns);
    alignment_lost(24);
    lane_rst_n[p] = 1'b0;
    wait_cycles(20);

    // release just after an hclk edge, with an access in that same cycle
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    lane_rst_n[p] = 1'b1;
    u_ahb.clear();
    u_ahb.push_read(ADDR_STATUS);
    u_ahb.push_read(ADDR_ID);
    bus_run(1'b1);
    status = u_ahb.q_rdata[0];
    if (u_ahb.q_resp[0] != RESP_OKAY || u_ahb.q_resp[1] != RESP_OKAY || u_ahb.q_rdata[1] != ID_VALUE) begin
      fail($sformatf("access in the first cycle after lane%0d_rst_n: %s, %s", p,
                     resp_name(u_ahb.q_resp[0]), resp_name(u_ahb.q_resp[1])));
    end
    if (status[ST_ALIGNED] || status[ST_WINDOW] || status[19:16] != 4'h0 || status[8 + p]) begin
      fail($sformatf("after lane%0d_rst_n STATUS 0x%08h: ALIGNED, WINDOW_ACTIVE, ALIGN_LATE and LINK_UP[%0d] must be clear",
                     p, status, p));
    end
    if (aligned_before && status[15:12] != 4'(1 << p)) begin
      fail($sformatf("after lane%0d_rst_n LANE_FAULT %04b, expected %04b", p, status[15:12], 4'(1 << p)));
    end
    if (status[11:8] != (4'hF & ~4'(1 << p))) begin
      fail($sformatf("after lane%0d_rst_n LINK_UP %04b: the other lanes must stay locked", p, status[11:8]));
    end
    if (realign) begin
      wait_links();
      align(release_now, 1'b1, 4'h0, 4.0, 1'b0, ok);
    end
  endtask

  // a FIR swap issued 8 cycles into an input frame, left waiting for the next boundary
  task automatic swap_waiting();
    longint rel;
    rel = now_cycle() - input_boundary(0);
    wait_cycles(int'((FRAME_CYCLES + 8 - rel % FRAME_CYCLES) % FRAME_CYCLES));
    u_ahb.clear();
    u_ahb.push_write(ADDR_CMD, CMD_FIR_SWAP);
    fork
      bus_run(1'b0);
    join_none
    repeat (10) @(posedge hclk);
  endtask

  // core reset: ERROR on core-side accesses while it lasts, settings back to reset values after
  task automatic reset_core(input real before_core_edge_ns, input bit during_swap);
    bit out;
    if (during_swap) begin
      // the swap waits for a frame boundary when the reset arrives and must end in ERROR
      swap_waiting();
    end
    @(posedge core_clk);
    #(CORE_NS - before_core_edge_ns);
    alignment_lost(8);
    window_event(now_cycle(), now_cycle(), 1'b0);
    core_rst_n = 1'b0;
    bank_epoch = now_cycle();
    fir_active = 0;
    eq_active = 0;
    release_now = RELEASE_RESET;
    cap_cfg_now = 32'h0;
    if (during_swap) begin
      while (u_ahb.busy) begin
        @(posedge hclk);
      end
      if (u_ahb.q_resp[0] != RESP_ERROR) begin
        fail($sformatf("FIR swap waiting when the core entered reset ended with %s, expected ERROR",
                       resp_name(u_ahb.q_resp[0])));
      end
    end
    wait_cycles(16);

    reg_check(ADDR_HSTATUS, 32'h1, 32'h1, "HSTATUS.CORE_RESET during core reset");
    expect_error(1'b0, ADDR_STATUS, 3'b010, 1'b0, "STATUS read during core reset");
    expect_error(1'b1, ADDR_CTRL, 3'b010, 1'b0, "CTRL write during core reset");
    expect_error(1'b1, fir_addr(5, 1'b0), 3'b010, 1'b0, "FIR coefficient write during core reset");
    expect_error(1'b0, ADDR_CAP0 + 32'h8, 3'b010, 1'b0, "capture read during core reset");
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset");
    reg_write(ADDR_SCRATCH, 32'hC0DE_0001);
    stray_strobes(2);

    // release; the hclk side still sees the reset in the first cycle after
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    core_rst_n = 1'b1;
    u_ahb.clear();
    u_ahb.push_read(ADDR_CTRL);
    u_ahb.push_read(ADDR_SCRATCH);
    bus_run(1'b1);
    if (u_ahb.q_resp[0] != RESP_ERROR) begin
      fail($sformatf("CTRL read in the first cycle after core_rst_n rose: %s, expected ERROR", resp_name(u_ahb.q_resp[0])));
    end
    if (u_ahb.q_resp[1] != RESP_OKAY || u_ahb.q_rdata[1] != 32'hC0DE_0001) begin
      fail($sformatf("SCRATCH read right after core_rst_n rose: %s 0x%08h", resp_name(u_ahb.q_resp[1]), u_ahb.q_rdata[1]));
    end

    // as soon as HSTATUS clears, the next cycle's core-side access must be served
    out = 1'b0;
    for (int i = 0; i < 60 && !out; i++) begin
      u_ahb.clear();
      u_ahb.push_read(ADDR_HSTATUS);
      u_ahb.push_read(ADDR_CTRL);
      bus_run(1'b0);
      if (u_ahb.q_rdata[0][0] == 1'b0) begin
        out = 1'b1;
        if (u_ahb.q_resp[1] != RESP_OKAY) begin
          fail("core-side read right after HSTATUS.CORE_RESET cleared got ERROR");
        end
      end
    end
    if (!out) begin
      fail("HSTATUS.CORE_RESET did not clear after core_rst_n rose");
    end
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after core reset");
    reg_check(ADDR_RELEASE, 32'(RELEASE_RESET), 32'hFFFF_FFFF, "ALIGN_RELEASE after core reset");
    reg_check(ADDR_CAP_CFG, 32'h0, 32'hFFFF_FFFF, "CAP_CFG after core reset");
    reg_check(ADDR_CAP_COUNT, 32'h0, 32'hFFFF_FFFF, "CAP_COUNT after core reset");
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_F0FF, "STATUS after core reset");
    for (int p = 0; p < 4; p++) begin
      reg_check(ADDR_ARRIVAL + 32'(4 * p), 32'h0, 32'h8000_0000, "ALIGN_ARRIVAL valid after core reset");
    end
    reg_check(ADDR_SCRATCH, 32'hC0DE_0001, 32'hFFFF_FFFF, "SCRATCH across a core reset");
    stray_strobes(2);
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_F0FF, "STATUS after strobes in IDLE");
  endtask

  // a core reset pulse of 0.3 ns between two core edges, which the bus access in flight must
  // see as ERROR
  task automatic core_reset_pulse(input real after_core_edge_ns, input string what);
    @(posedge core_clk);
    #(after_core_edge_ns);
    alignment_lost(8);
    window_event(now_cycle(), now_cycle(), 1'b0);
    core_rst_n = 1'b0;
    bank_epoch = now_cycle();
    fir_active = 0;
    eq_active = 0;
    release_now = RELEASE_RESET;
    cap_cfg_now = 32'h0;
    #(0.3);
    core_rst_n = 1'b1;
    while (u_ahb.busy) begin
      @(posedge hclk);
    end
    if (u_ahb.q_resp[0] != RESP_ERROR) begin
      fail($sformatf("%s ended with %s, expected ERROR", what, resp_name(u_ahb.q_resp[0])));
    end
  endtask

  // The shortest core reset, between two core edges, while a FIR swap waits for its frame
  // boundary: the swap ends in ERROR and is never carried out after the reset.
  task automatic reset_core_short(input real after_core_edge_ns);
    swap_waiting();
    core_reset_pulse(after_core_edge_ns, "FIR swap waiting during a short core reset");
    wait_core_out_of_reset();
    wait_cycles(2 * FRAME_CYCLES);
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_F0FF, "STATUS after a short core reset that met a waiting swap");
  endtask

  // The shortest core reset while a core-side write waits with its request raised. In zero-delay
  // simulation at 500 MHz the abort lowers the request before the core leaves reset, but the
  // 800 ps crossing budget and a late synchronizer can delay it past that point in silicon. hclk
  // runs at 250 MHz here to give that order, so the request is still high when the core leaves
  // reset, and the core must not execute it.
  task automatic reset_core_pending();
    logic [31:0] release_value;
    @(posedge hclk);
    hclk_half_ns = 2.0;
    repeat (2) @(posedge hclk);
    u_ahb.clear();
    u_ahb.push_write(ADDR_RELEASE, 32'd300);
    fork
      bus_run(1'b0);
    join_none

    // address phase, data phase, then the request rises
    repeat (3) @(posedge hclk);
    core_reset_pulse(0.3, "ALIGN_RELEASE write with its request raised at a short core reset");
    @(posedge hclk);
    hclk_half_ns = HCLK_HALF_NS;

    // the abandoned write never takes effect, and the next access is served
    wait_core_out_of_reset();
    wait_cycles(40);
    reg_check(ADDR_RELEASE, 32'(RELEASE_RESET), 32'hFFFF_FFFF, "ALIGN_RELEASE after a write pending across a core reset");
    reg_write(ADDR_RELEASE, 32'd301);
    reg_read(ADDR_RELEASE, release_value);
    if (release_value != 32'd301) begin
      fail($sformatf("ALIGN_RELEASE reads 0x%08h after the first write behind a core reset, expected 301", release_value));
    end
    reg_write(ADDR_RELEASE, 32'(RELEASE_RESET));
  endtask

  // hresetn alone: the hclk side restarts, the core and its settings run on
  task automatic reset_host();
    logic [31:0] ctrl;
    logic [31:0] status;
    reg_write(ADDR_SCRATCH, 32'h5A5A_1234);
    reg_read(ADDR_CTRL, ctrl);
    reg_read(ADDR_STATUS, status);
    @(posedge hclk);
    #(0.93);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
    u_ahb.clear();
    u_ahb.push_read(ADDR_SCRATCH);
    u_ahb.push_write(ADDR_SCRATCH, 32'h0BAD_F00D);
    u_ahb.push_read(ADDR_SCRATCH);
    u_ahb.push_read(ADDR_CTRL);
    u_ahb.push_read(ADDR_RELEASE);
    u_ahb.push_read(ADDR_CAP_CFG);
    u_ahb.push_read(ADDR_STATUS);
    bus_run(1'b1);
    for (int i = 0; i < 7; i++) begin
      if (u_ahb.q_resp[i] != RESP_OKAY) begin
        fail($sformatf("access %0d after hresetn rose: %s", i, resp_name(u_ahb.q_resp[i])));
      end
    end
    if (u_ahb.q_rdata[0] != 32'h0) begin
      fail($sformatf("SCRATCH reads 0x%08h in the first cycle after hresetn, expected 0", u_ahb.q_rdata[0]));
    end
    if (u_ahb.q_rdata[2] != 32'h0BAD_F00D) begin
      fail($sformatf("SCRATCH written in the first cycle after hresetn reads 0x%08h", u_ahb.q_rdata[2]));
    end
    if (u_ahb.q_rdata[3][0] != ctrl[0] || u_ahb.q_rdata[4][9:0] != 10'(release_now)
        || (u_ahb.q_rdata[5] & 32'h00FF_1113) != (cap_cfg_now & 32'h00FF_1113)) begin
      fail($sformatf("settings lost across hresetn: CTRL 0x%08h ALIGN_RELEASE 0x%08h CAP_CFG 0x%08h",
                     u_ahb.q_rdata[3], u_ahb.q_rdata[4], u_ahb.q_rdata[5]));
    end
    if (u_ahb.q_rdata[6][ST_ALIGNED] != status[ST_ALIGNED] || u_ahb.q_rdata[6][ST_WINDOW] != status[ST_WINDOW]
        || u_ahb.q_rdata[6][ST_FIR_BANK] != status[ST_FIR_BANK]) begin
      fail($sformatf("STATUS 0x%08h after hresetn, 0x%08h before: the core must run on", u_ahb.q_rdata[6], status));
    end
  endtask

  // hresetn while a FIR swap waits for its frame boundary; the handshake must not replay
  task automatic reset_host_pending();
    logic [31:0] status_before;
    logic [31:0] status_after;
    longint s;
    longint a;
    longint rel;
    read_status(status_before);
    rel = now_cycle() - input_boundary(0);
    wait_cycles(int'((FRAME_CYCLES + 8 - rel % FRAME_CYCLES) % FRAME_CYCLES));
    s = now_cycle();
    u_ahb.clear();
    u_ahb.push_write(ADDR_CMD, CMD_FIR_SWAP);

    // provisional: the swap may or may not happen once the request is abandoned
    fir_swap_start[fir_swaps] = s;
    fir_swap_ack[fir_swaps] = s + 4 * FRAME_CYCLES;
    fir_swaps = fir_swaps + 1;
    fork
      bus_run(1'b0);
    join_none
    repeat (12) @(posedge hclk);
    #(0.41);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
    wait (!u_ahb.busy);
    if (u_ahb.q_resp[0] != RESP_ABORTED) begin
      note($sformatf("FIR swap ended with %s before hresetn", resp_name(u_ahb.q_resp[0])));
    end
    u_ahb.clear();
    u_ahb.push_read(ADDR_ID);
    u_ahb.push_write(ADDR_RELEASE, 32'(release_now));
    u_ahb.push_read(ADDR_RELEASE);
    bus_run(1'b1);
    if (u_ahb.q_resp[0] != RESP_OKAY || u_ahb.q_rdata[0] != ID_VALUE || u_ahb.q_resp[1] != RESP_OKAY
        || u_ahb.q_resp[2] != RESP_OKAY || u_ahb.q_rdata[2][9:0] != 10'(release_now)) begin
      fail("accesses after hresetn during a pending core-side write were not served cleanly");
    end

    // the interrupted swap happened once or not at all
    wait_cycles(2 * FRAME_CYCLES);
    read_status(status_after);
    if (status_after[ST_FIR_BANK] != status_before[ST_FIR_BANK]) begin
      note("the swap interrupted by hresetn had reached the core and took effect");
      fir_active = 1 - fir_active;
    end else begin
      fir_swaps = fir_swaps - 1;
    end
    swap(1'b0, 3 * FRAME_CYCLES, s, a);
  endtask

  //--------------------------------------------------------------------------------------------
  // short core resets swept across a waiting core-side access

  localparam int SWEEP_RELEASE = 0;
  localparam int SWEEP_FIR = 1;
  localparam int SWEEP_CAPTURE = 2;
  localparam int SWEEP_PLACES = 96;
  localparam int SWEEP_LENGTHS = 10;
  localparam int SWEEP_BRANCH = 37;
  localparam real SWEEP_SEGMENT_NS = 90000.0;

  real         sweep_place_ns [SWEEP_PLACES];
  int          sweep_places;
  real         sweep_lead_ns [SWEEP_PLACES];
  int          sweep_leads;
  real         sweep_phase_ns;
  real         sweep_hclk_ns;
  int          sweep_waits;
  int          sweep_trials;
  int          sweep_errors;
  int          sweep_misses;
  int          sweep_miss_limit;
  logic [63:0] sweep_fir_word;
  logic [31:0] sweep_fir_low;
  logic [31:0] sweep_cap_addr [2];
  logic [31:0] sweep_cap_word [2];

  function automatic string sweep_access_name(input int access);
    case (access)
      SWEEP_RELEASE: return "ALIGN_RELEASE write";
      SWEEP_FIR: return $sformatf("FIR_COEF %0d high write", SWEEP_BRANCH);
      default: return $sformatf("capture read of 0x%04h", sweep_cap_addr[0][15:0]);
    endcase
  endfunction

  // time since the last rising core edge
  function automatic real core_phase(input real t_ns);
    real p;
    p = t_ns - CORE_HALF_NS;
    return p - CORE_NS * $floor(p / CORE_NS);
  endfunction

  function automatic real phase_distance(input real a_ns, input real b_ns);
    real d;
    d = a_ns - b_ns;
    d = d - CORE_NS * $floor(d / CORE_NS + 0.5);
    return (d < 0.0) ? -d : d;
  endfunction

  // where a reset edge at offset_ns from the launch edge falls in the access
  function automatic string sweep_place_name(input real offset_ns);
    int c;
    real offset_in_cycle;
    if (offset_ns < 0.0) begin
      return $sformatf("ending %0.3f ns before the address phase", -offset_ns);
    end
    c = int'($floor(offset_ns / sweep_hclk_ns));
    offset_in_cycle = offset_ns - c * sweep_hclk_ns;
    if (c == 0) begin
      return $sformatf("address phase + %0.3f ns", offset_in_cycle);
    end
    return $sformatf("wait state %0d of %0d + %0.3f ns", c, sweep_waits, offset_in_cycle);
  endfunction

  // the model's view of a core reset, as in a long one
  function automatic void core_reset_model();
    alignment_lost(8);
    window_event(now_cycle(), now_cycle(), 1'b0);
    bank_epoch = now_cycle();
    fir_active = 0;
    eq_active = 0;
    release_now = RELEASE_RESET;
    cap_cfg_now = 32'h0;
  endfunction

  // Waits for the hclk edge that lies lead cycles ahead of a launch edge at the sweep's core
  // phase. The phase is followed from trial to trial, because hclk and the core clock drift by
  // a few femtoseconds per period.
  task automatic sweep_edge(input int lead);
    real target;
    target = sweep_phase_ns - lead * sweep_hclk_ns;
    for (int i = 0; i < 12; i++) begin
      @(posedge hclk);
      if (phase_distance(core_phase($realtime), target) < 0.06) begin
        sweep_phase_ns = core_phase($realtime + lead * sweep_hclk_ns);
        return;
      end
    end
    fail($sformatf("bench: no hclk edge at core phase %0.3f ns", target));
  endtask

  // Every interval between two clock edges of the access gets one reset edge in its middle: the
  // assertion over the address phase and the wait states, and the release over the cycle before
  // the address phase.
  task automatic sweep_make_places();
    real edges [64];
    real t;
    int n;
    n = 0;
    for (int k = -1; k <= sweep_waits + 1; k++) begin
      edges[n] = k * sweep_hclk_ns;
      n = n + 1;
    end
    t = CORE_NS - sweep_phase_ns - CORE_NS * $ceil(sweep_hclk_ns / CORE_NS + 1.0);
    while (t < (sweep_waits + 1) * sweep_hclk_ns && n < 64) begin
      if (t > -sweep_hclk_ns) begin
        edges[n] = t;
        n = n + 1;
      end
      t = t + CORE_NS;
    end
    for (int i = 1; i < n; i++) begin
      for (int j = i; j > 0 && edges[j - 1] > edges[j]; j--) begin
        t = edges[j];
        edges[j] = edges[j - 1];
        edges[j - 1] = t;
      end
    end
    sweep_places = 0;
    sweep_leads = 0;
    for (int i = 0; i + 1 < n; i++) begin
      if (edges[i + 1] - edges[i] > 0.02) begin
        t = 0.5 * (edges[i] + edges[i + 1]);
        if (t < 0.0 && sweep_leads < SWEEP_PLACES) begin
          sweep_lead_ns[sweep_leads] = t;
          sweep_leads = sweep_leads + 1;
        end else if (t >= 0.0 && sweep_places < SWEEP_PLACES) begin
          sweep_place_ns[sweep_places] = t;
          sweep_places = sweep_places + 1;
        end
      end
    end
  endtask

  // first access after a core reset: HSTATUS and the access in the next cycle, until HSTATUS
  // reads 0, from which cycle on the access must be served
  task automatic sweep_read_after(input logic [31:0] addr, input string what, output bit ok,
                                  output logic [31:0] data);
    ok = 1'b0;
    data = 32'h0;
    for (int i = 0; i < 40; i++) begin
      u_ahb.clear();
      u_ahb.push_read(ADDR_HSTATUS);
      u_ahb.push_read(addr);
      bus_run(1'b0);
      if (u_ahb.q_resp[1] == RESP_OKAY) begin
        ok = 1'b1;
        data = u_ahb.q_rdata[1];
        return;
      end
      if (u_ahb.q_rdata[0][0] == 1'b0) begin
        fail($sformatf("%s: read of 0x%04h right after HSTATUS.CORE_RESET cleared got %s", what, addr[15:0],
                       resp_name(u_ahb.q_resp[1])));
        return;
      end
    end
    fail($sformatf("%s: HSTATUS.CORE_RESET still set after 40 reads", what));
  endtask

  task automatic sweep_access(input int access, input int serial);
    u_ahb.clear();
    case (access)
      SWEEP_RELEASE: u_ahb.push_write(ADDR_RELEASE, 32'(128 + serial % 800));
      SWEEP_FIR: u_ahb.push_write(fir_addr(SWEEP_BRANCH, 1'b1), {8'hC3, 24'(serial)});
      default: u_ahb.push_read(sweep_cap_addr[0]);
    endcase
  endtask

  // One access met by a core reset of length core cycles. The reset asserts at place_ns after
  // the launch edge, or with ending set, it is released there.
  task automatic sweep_trial(input int access, input real place_ns, input bit ending, input int length,
                             output bit missed);
    real assert_ns;
    int lead;
    int serial;
    int resp;
    real t0;
    real t_assert;
    real settle;
    bit met;
    bit ok;
    bit ok_high;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] high;
    logic [63:0] written;
    string seen;
    string miss;
    sweep_trials = sweep_trials + 1;
    serial = sweep_trials;
    assert_ns = ending ? place_ns - length * CORE_NS : place_ns;
    lead = (assert_ns < 0.0) ? int'($ceil(-assert_ns / sweep_hclk_ns)) : 0;
    sweep_access(access, serial);
    sweep_edge(lead);
    t0 = $realtime + lead * sweep_hclk_ns;
    t_assert = t0 + assert_ns;
    fork
      begin
        #(t_assert - $realtime);
        core_reset_model();
        core_rst_n = 1'b0;
        #(length * CORE_NS);
        core_rst_n = 1'b1;
      end
      begin
        repeat (lead) @(posedge hclk);
        #(AHB_DRIVE_NS);
        bus_run(1'b1);
      end
    join
    resp = u_ahb.q_resp[0];
    rdata = u_ahb.q_rdata[0];
    met = t_assert < u_ahb.q_done_ns[0] - sweep_hclk_ns;

    // HSTATUS has risen by then, even for a reset after the response
    settle = t_assert + 3.0 * CORE_NS + 3.0 * sweep_hclk_ns + 0.5;
    while ($realtime < settle) begin
      @(posedge hclk);
    end

    miss = "";
    seen = "";
    if (resp == RESP_ERROR) begin
      sweep_errors = sweep_errors + 1;
    end else if (resp != RESP_OKAY) begin
      miss = $sformatf("the access got %s", resp_name(resp));
    end
    case (access)
      SWEEP_RELEASE: begin
        sweep_read_after(ADDR_RELEASE, "reset sweep", ok, value);
        seen = $sformatf("ALIGN_RELEASE reads %0d", value);
        if (ok && resp == RESP_ERROR && value != 32'(RELEASE_RESET)) begin
          miss = "an ERROR write took effect";
        end else if (ok && resp == RESP_OKAY && value != 32'(RELEASE_RESET) && value != 32'(128 + serial % 800)) begin
          miss = $sformatf("expected %0d or %0d", 128 + serial % 800, RELEASE_RESET);
        end
      end
      SWEEP_FIR: begin
        written = {8'hC3, 24'(serial), sweep_fir_low};
        sweep_read_after(fir_addr(SWEEP_BRANCH, 1'b0), "reset sweep", ok, value);
        u_ahb.clear();
        u_ahb.push_read(fir_addr(SWEEP_BRANCH, 1'b1));
        bus_run(1'b0);
        ok_high = u_ahb.q_resp[0] == RESP_OKAY;
        high = u_ahb.q_rdata[0];
        if (!ok_high) begin
          miss = $sformatf("high half read got %s", resp_name(u_ahb.q_resp[0]));
        end
        seen = $sformatf("branch reads %08h_%08h, old %016h", high, value, sweep_fir_word);
        if (ok && ok_high) begin
          if (resp == RESP_ERROR && {high, value} != sweep_fir_word) begin
            miss = ({high, value} == written) ? "an ERROR write stored its word" : "the word changed";
          end else if (resp == RESP_OKAY && {high, value} != written && !(met && {high, value} == sweep_fir_word)) begin
            miss = met ? "neither the old nor the new word" : "the word written before the reset was lost";
          end
          sweep_fir_word = {high, value};
        end
      end
      default: begin
        if (resp == RESP_OKAY && rdata != sweep_cap_word[0]) begin
          miss = $sformatf("read returned %08h, expected %08h", rdata, sweep_cap_word[0]);
        end
        sweep_read_after(sweep_cap_addr[1], "reset sweep", ok, value);
        seen = $sformatf("next read of 0x%04h returns %08h", sweep_cap_addr[1][15:0], value);
        if (ok && value != sweep_cap_word[1]) begin
          miss = $sformatf("next read returned %08h, expected %08h", value, sweep_cap_word[1]);
        end
      end
    endcase
    if (!ok && miss == "") begin
      miss = "no access was served after the reset";
    end
    missed = miss != "";
    if (missed) begin
      sweep_misses = sweep_misses + 1;
      fail($sformatf("reset sweep miss: %s, hclk %0.1f MHz, reset %0d core cycles %s: %s, %s (%s)",
                     sweep_access_name(access), 1000.0 / sweep_hclk_ns, length, sweep_place_name(place_ns),
                     resp_name(resp), seen, miss));
    end
  endtask

  // one access type at one hclk period: an undisturbed access, then every place and length
  task automatic sweep_segment(input int access, input real hclk_ns);
    int trials_before;
    int errors_before;
    bit missed;
    logic [SWEEP_LENGTHS:1] lengths_missed;
    real place;
    string list;
    sweep_hclk_ns = hclk_ns;
    if (watchdog_ns < $realtime + SWEEP_SEGMENT_NS) begin
      watchdog_ns = $realtime + SWEEP_SEGMENT_NS;
    end
    @(posedge hclk);
    hclk_half_ns = 0.5 * hclk_ns;
    repeat (3) @(posedge hclk);
    sweep_phase_ns = core_phase($realtime);

    if (access == SWEEP_FIR) begin
      sweep_fir_low = {8'h5A, 24'(sweep_trials)};
      reg_write(fir_addr(SWEEP_BRANCH, 1'b0), sweep_fir_low);
    end
    sweep_access(access, 0);
    sweep_edge(0);
    #(AHB_DRIVE_NS);
    bus_run(1'b1);
    sweep_waits = u_ahb.q_waits[0];
    if (u_ahb.q_resp[0] != RESP_OKAY || (access == SWEEP_CAPTURE && u_ahb.q_rdata[0] != sweep_cap_word[0])) begin
      fail($sformatf("reset sweep: %s at hclk %0.1f MHz without a reset: %s, data %08h", sweep_access_name(access),
                     1000.0 / hclk_ns, resp_name(u_ahb.q_resp[0]), u_ahb.q_rdata[0]));
    end
    if (access == SWEEP_FIR) begin
      sweep_fir_word = {8'hC3, 24'h0, sweep_fir_low};
      reg_check(fir_addr(SWEEP_BRANCH, 1'b0), sweep_fir_low, 32'hFFFF_FFFF, "reset sweep FIR word before the sweep");
      reg_check(fir_addr(SWEEP_BRANCH, 1'b1), {8'hC3, 24'h0}, 32'hFFFF_FFFF, "reset sweep FIR word before the sweep");
    end
    sweep_make_places();

    trials_before = sweep_trials;
    errors_before = sweep_errors;
    sweep_misses = 0;
    for (int p = 0; p < sweep_leads + sweep_places && sweep_misses < sweep_miss_limit; p++) begin
      if (access == SWEEP_FIR) begin
        sweep_fir_low = {8'h5A, 24'(sweep_trials)};
        reg_write(fir_addr(SWEEP_BRANCH, 1'b0), sweep_fir_low);
      end
      place = (p < sweep_leads) ? sweep_lead_ns[p] : sweep_place_ns[p - sweep_leads];
      lengths_missed = '0;
      for (int length = 1; length <= SWEEP_LENGTHS; length++) begin
        sweep_trial(access, place, p < sweep_leads, length, missed);
        lengths_missed[length] = missed;
      end

      // one line per place, for the list of misses
      if (lengths_missed != '0) begin
        list = "";
        for (int length = 1; length <= SWEEP_LENGTHS; length++) begin
          if (lengths_missed[length]) begin
            list = {list, $sformatf(" %0d", length)};
          end
        end
        $display("reset sweep misses: %s, hclk %0.1f MHz, %s, reset lengths%s", sweep_access_name(access),
                 1000.0 / hclk_ns, sweep_place_name(place), list);
      end
    end
    if (sweep_misses >= sweep_miss_limit) begin
      fail($sformatf("reset sweep: %s at hclk %0.1f MHz stopped after %0d misses", sweep_access_name(access),
                     1000.0 / hclk_ns, sweep_misses));
    end
    $display("reset sweep %s, hclk %0.1f MHz: %0d wait states, releases at %0d places before the access and assertions at %0d in it, %0d trials, %0d ERROR, %0d misses",
             sweep_access_name(access), 1000.0 / hclk_ns, sweep_waits, sweep_leads, sweep_places,
             sweep_trials - trials_before, sweep_errors - errors_before, sweep_misses);
  endtask

  // hresetn of one or two hclk cycles from each cycle of a waiting ALIGN_RELEASE write, at every
  // phase of the core clock that an hclk edge can take. A CAP_CFG read goes out in the first
  // cycle after it, so that a stale acknowledge of the write shows as wrong data. The interface
  // keeps every request back until the acknowledge has been low for 7 cycles, and the
  // acknowledge takes at least two more to cross, so that read waits at least 9 cycles.
  task automatic host_reset_sweep(input real hclk_ns);
    real phases [12];
    int phase_count;
    int waits;
    int last_value;
    int abandoned;
    int next_value;
    int resp;
    bit bad;
    sweep_hclk_ns = hclk_ns;
    @(posedge hclk);
    hclk_half_ns = 0.5 * hclk_ns;
    repeat (3) @(posedge hclk);
    cap_config(32'h0082_0103);
    reg_write(ADDR_RELEASE, 32'd200);
    u_ahb.clear();
    u_ahb.push_write(ADDR_RELEASE, 32'd201);
    bus_run(1'b0);
    waits = u_ahb.q_waits[0];
    last_value = 201;

    @(posedge hclk);
    phases[0] = core_phase($realtime);
    phase_count = 1;
    while (phase_count < 12 && phase_distance(core_phase($realtime + phase_count * hclk_ns), phases[0]) > 0.02) begin
      phases[phase_count] = core_phase($realtime + phase_count * hclk_ns);
      phase_count = phase_count + 1;
    end

    for (int ph = 0; ph < phase_count; ph++) begin
      for (int c = 0; c <= waits + 1; c++) begin
        for (int length = 1; length <= 2; length++) begin
          abandoned = 300 + 8 * c + length;
          next_value = 600 + 8 * c + length;
          u_ahb.clear();
          u_ahb.push_write(ADDR_RELEASE, 32'(abandoned));
          sweep_phase_ns = phases[ph];
          sweep_edge(0);
          #(AHB_DRIVE_NS);
          fork
            bus_run(1'b1);
            begin
              repeat (c) @(posedge hclk);
              #(0.93 - AHB_DRIVE_NS);
              hresetn = 1'b0;
              repeat (length) @(posedge hclk);
              #(AHB_DRIVE_NS);
              hresetn = 1'b1;
            end
          join
          resp = u_ahb.q_resp[0];
          u_ahb.clear();
          u_ahb.push_read(ADDR_CAP_CFG);
          u_ahb.push_read(ADDR_RELEASE);
          u_ahb.push_write(ADDR_RELEASE, 32'(next_value));
          u_ahb.push_read(ADDR_RELEASE);
          bus_run(1'b1);
          bad = resp != RESP_ABORTED && resp != RESP_OKAY;
          for (int i = 0; i < 4; i++) begin
            bad = bad || u_ahb.q_resp[i] != RESP_OKAY;
          end
          bad = bad || u_ahb.q_waits[0] < 9 || u_ahb.q_rdata[0] != 32'h0082_0103 || u_ahb.q_rdata[3] != 32'(next_value);
          bad = bad || !(u_ahb.q_rdata[1] == 32'(abandoned) || (resp != RESP_OKAY && u_ahb.q_rdata[1] == 32'(last_value)));
          if (bad) begin
            fail($sformatf("hresetn sweep: %0d cycles from cycle %0d of a write of %0d at hclk %0.1f MHz, core phase %0.3f ns: %s; then CAP_CFG %s 0x%08h after %0d waits, ALIGN_RELEASE %s %0d (before %0d), write %s, %s %0d",
                           length, c, abandoned, 1000.0 / hclk_ns, phases[ph], resp_name(resp),
                           resp_name(u_ahb.q_resp[0]), u_ahb.q_rdata[0], u_ahb.q_waits[0], resp_name(u_ahb.q_resp[1]),
                           u_ahb.q_rdata[1], last_value, resp_name(u_ahb.q_resp[2]), resp_name(u_ahb.q_resp[3]),
                           u_ahb.q_rdata[3]));
          end
          last_value = next_value;
        end
      end
    end
    release_now = last_value;
    $display("hresetn sweep, hclk %0.1f MHz: %0d wait states, %0d core phases, %0d trials", 1000.0 / hclk_ns, waits,
             phase_count, phase_count * (waits + 2) * 2);
  endtask

  task automatic reset_sweep(input int access);
    sweep_miss_limit = 40;
    void'($value$plusargs("sweep_miss_limit=%d", sweep_miss_limit));
    sweep_trials = 0;
    sweep_errors = 0;
    if (access == SWEEP_FIR) begin
      logic [31:0] status;
      read_status(status);
      if (status[ST_FIR_BANK]) begin
        fail("bench: the FIR sweep expects bank 0 active");
      end
    end
    sweep_segment(access, 2.0);
    sweep_segment(access, 3.2);
    sweep_segment(access, 4.0);
    @(posedge hclk);
    hclk_half_ns = HCLK_HALF_NS;
    repeat (3) @(posedge hclk);
  endtask

  //--------------------------------------------------------------------------------------------
  // runs

  task automatic print_latency_figure();
    if (first_latency_figure >= 0) begin
      $display("FIGURE align_latency_cycles %0d", first_latency_figure);
    end
    if (latency_rel >= 0) begin
      $display("FIGURE release_to_output_cycles %0d", latency_rel + FLUSH_FRAMES * FRAME_CYCLES);
    end
  endtask

  task automatic expect_frames_checked(input int minimum);
    if (frames_received < minimum) begin
      fail($sformatf("only %0d whole frames were received, %0d expected", frames_received, minimum));
    end
    if (frames_data_checked != frames_received) begin
      fail($sformatf("%0d of %0d frames matched the expected data", frames_data_checked, frames_received));
    end
    $display("%0d frames received, %0d checked against the expected outputs", frames_received, frames_data_checked);
  endtask

  // sustained traffic on all four lanes
  task automatic test_workload();
    int rate;
    startup(1'b1);
    load_active_a();
    wait_links();
    set_window(1'b1);
    set_offsets(-3.6, 0.0, -9.1, -14.0);
    align_first(RELEASE_RESET);
    wait_first_beat(4000);
    report_marker_latency();
    rate_from = first_beat_cycle + FRAME_CYCLES;
    rate_to = rate_from + 2000;
    $display("FIGURE steady_from_ns %0d", longint'(real'(rate_from) * CORE_NS));
    wait_until_cycle(first_beat_cycle + 27 * FRAME_CYCLES);
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    rate = int'(rate_beats * 2 * 1000 / (rate_to - rate_from));
    $display("FIGURE channel_samples_per_kcycle %0d", rate);
    if (rate < 2000) begin
      fail($sformatf("%0d channel samples per 1000 core cycles, the specification requires 2000", rate));
    end
    print_latency_figure();
    set_window(1'b0);
    wait_cycles(int'(latency_rel) + 4 * FRAME_CYCLES);
    expect_frames_checked(27);

    // the stream period holds the edge-channel tones, the full-scale frames and the impulse
    if (vector_frames_checked != '1) begin
      fail($sformatf("vector frames left unchecked: %06h", ~vector_frames_checked));
    end
  endtask

  // FIR and equalizer set c: the equalizer output reaches both rails in every partition
  task automatic test_eq_saturation();
    int rails [2];
    startup(1'b1);
    load_saturation_pair();
    load_active_a();
    wait_links();
    set_window(1'b1);
    set_offsets(-3.6, 0.0, -9.1, -14.0);
    align_first(RELEASE_RESET);
    wait_first_beat(4000);
    wait_until_cycle(first_beat_cycle + (PERIOD_FRAMES + 1) * FRAME_CYCLES);
    set_window(1'b0);
    wait_cycles(int'(latency_rel) + 4 * FRAME_CYCLES);
    expect_frames_checked(PERIOD_FRAMES);
    if (vector_frames_checked != '1) begin
      fail($sformatf("vector frames left unchecked: %06h", ~vector_frames_checked));
    end

    // the expected outputs must hold both rails, or the run shows nothing
    rails = '{0, 0};
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        for (int half = 0; half < 2; half++) begin
          if (expect_data[0][p][i][16 * half +: 16] == 16'h8000) begin
            rails[0] = rails[0] + 1;
          end else if (expect_data[0][p][i][16 * half +: 16] == 16'h7FFF) begin
            rails[1] = rails[1] + 1;
          end
        end
      end
    end
    $display("equalizer outputs on the rails: %0d at -32768, %0d at 32767", rails[0], rails[1]);
    if (rails[0] == 0 || rails[1] == 0) begin
      fail("the saturation pair does not reach both equalizer output rails");
    end
  endtask

  // links locked, lanes buffering, no window
  task automatic test_idle();
    logic [31:0] status;
    longint from;
    bit ok;
    startup(1'b1);
    wait_links();
    set_offsets(-3.6, 0.0, -9.1, -14.0);
    align_first(RELEASE_RESET);
    read_status(status);
    if (!status[ST_ALIGNED] || status[ST_WINDOW] || status[ST_DP_RUN]) begin
      fail($sformatf("idle STATUS 0x%08h: expected ALIGNED with no window and no datapath run", status));
    end
    wait_cycles(200);
    from = now_cycle();
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    wait_cycles(3000);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    read_status(status);
    if (!status[ST_ALIGNED] || status[15:12] != 4'h0 || status[ST_WINDOW]) begin
      fail($sformatf("STATUS 0x%08h at the end of the idle time", status));
    end

    // Realignments with the strobe one core cycle later each time and the reads across the
    // release check where they were. The reads repeat every 18 core cycles (8 hclk cycles), so
    // together they sample every cycle around ALIGNED rising.
    for (int i = 0; i < 18; i++) begin
      strobe_delay = i;
      watch_lead = 24 + i;
      watch_release = 1'b1;
      align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    end
    if (beat_total != 0) begin
      fail($sformatf("%0d valid beats in a run with no window", beat_total));
    end
  endtask

  // skew up to 14 ns and many arrival phases, one latency
  task automatic test_deskew();
    real offsets [6][4];
    int lowest [4];
    int highest [4];
    int chosen;
    bit ok;
    startup(1'b1);
    load_active_a();
    wait_links();
    set_window(1'b1);

    // the far ends send at a fixed time after the strobe from now on
    set_offsets(0.0, -14.0, -7.0, -3.5);
    align_first(RELEASE_RESET);
    wait_first_beat(3000);
    report_marker_latency();
    wait_output_frame(first_beat_frame + 1);
    fixed_lead_ns = (real'(RELEASE_RESET) - 4.0 - arrival_offset) * CORE_NS;

    // readings over the whole phase range; R is the latest lane's lowest reading plus 5
    for (int p = 0; p < 4; p++) begin
      lowest[p] = 1023;
      highest[p] = -1;
    end
    for (int i = 0; i < 9; i++) begin
      for (int p = 0; p < 4; p++) begin
        lane_shift(p, LANE_NS / 8.0 + 0.0371 * p);
      end
      align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b1, ok);
      for (int p = 0; p < 4; p++) begin
        if (last_arrival[p][31]) begin
          lowest[p] = (int'(last_arrival[p][9:0]) < lowest[p]) ? int'(last_arrival[p][9:0]) : lowest[p];
          highest[p] = (int'(last_arrival[p][9:0]) > highest[p]) ? int'(last_arrival[p][9:0]) : highest[p];
        end else begin
          fail($sformatf("lane %0d recorded no arrival", p));
        end
      end
    end
    chosen = 0;
    for (int p = 0; p < 4; p++) begin
      $display("lane %0d arrival readings %0d to %0d", p, lowest[p], highest[p]);
      if (highest[p] - lowest[p] > 5) begin
        fail($sformatf("lane %0d readings spread over %0d counts, at most six allowed", p, highest[p] - lowest[p] + 1));
      end
      if (lowest[p] + 5 > chosen) begin
        chosen = lowest[p] + 5;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (highest[p] > chosen) begin
        fail($sformatf("lane %0d reading %0d above R = %0d", p, highest[p], chosen));
      end
      if (chosen - lowest[p] > 22) begin
        note($sformatf("lane %0d: R - L = %0d, more than the 22 that keeps two cycles against overflow", p, chosen - lowest[p]));
      end
    end
    $display("ALIGN_RELEASE from the readings: %0d", chosen);

    // other phases and skews with that setting: every one aligns, at one latency
    offsets[0] = '{0.0, -14.0, -7.0, -3.5};
    offsets[1] = '{-14.0, 0.0, -10.2, -5.1};
    offsets[2] = '{-3.0, -9.0, -14.0, 0.0};
    offsets[3] = '{-14.0, -14.0, 0.0, 0.0};
    offsets[4] = '{-7.0, 0.0, -14.0, -12.0};
    offsets[5] = '{0.0, -13.9, -13.9, -0.2};
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < 4; p++) begin
        lane_shift(p, LANE_NS / 16.0 + 0.61 * i + 0.29 * p);
      end
      set_offsets(offsets[i][0], offsets[i][1], offsets[i][2], offsets[i][3]);
      align(chosen, 1'b1, 4'h0, 4.0, 1'b0, ok);
      wait_first_beat(3000);
      report_marker_latency();
      if (i == 0) begin
        $display("FIGURE deskew_latency_cycles %0d", first_beat_cycle - cur_s);
      end
      wait_output_frame(first_beat_frame + 1);
    end

    // an arm repeated during the handshake, a strobe of three cycles, strobes while aligned
    set_offsets(-14.0, -3.0, 0.0, -9.0);
    double_arm = 1'b1;
    strobe_cycles = 3;
    align(chosen, 1'b1, 4'h0, 4.0, 1'b0, ok);
    stray_strobes(4);
    wait_first_beat(3000);
    report_marker_latency();
    stray_strobes(3);
    wait_output_frame(first_beat_frame + 2);

    // a later release with later markers keeps the same release-to-output time
    fixed_lead_ns = -1.0;
    set_offsets(-7.0, 0.0, -14.0, -12.0);
    align(200, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    report_marker_latency();
    wait_output_frame(first_beat_frame);

    // release rule at its edge: the latest marker moves past the release a cycle at a time
    for (int step = 0; step < 7; step++) begin
      set_offsets(-8.0, -8.0, -8.0, 0.9 * step);
      align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b1, ok);
      $display("edge step %0d: latest marker %0.1f ns later, %s", step, 0.9 * step, ok ? "aligned" : "late");
      if (step == 0 && !ok) begin
        fail("the latest marker inside the release window was reported late");
      end
      if (step == 6 && ok) begin
        fail("a marker more than five cycles after its slot still aligned");
      end
    end
    set_offsets(-1.0, -14.0, -5.0, 0.0);
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    report_marker_latency();
    wait_output_frame(first_beat_frame + 1);
    print_latency_figure();
    expect_frames_checked(16);
  endtask

  // each reset alone in mid-traffic with the window open
  task automatic test_reset_open();
    bit ok;
    longint s;
    longint a;
    startup(1'b1);
    load_fir(SET_A);
    load_eq(SET_A);
    swap(1'b0, 200, s, a);
    swap(1'b1, 200, s, a);
    load_fir(SET_B);
    wait_links();
    cap_config(32'h0000_1002);
    set_window(1'b1);
    set_offsets(-2.0, -14.0, 0.0, -6.5);
    align_first(RELEASE_RESET);
    wait_first_beat(3000);
    report_marker_latency();
    wait_output_frame(first_beat_frame + 1);

    // hclk side alone: the stream must not notice, and a swap abandoned by it runs at most once
    reset_host();
    reset_host_pending();
    wait_output_frame(first_beat_frame + 6);

    // lane 1 falls just ahead of a core edge while buffer 0 records partition 2
    cap_config(32'h0000_1002);
    cap_trigger(0, s, a);
    s = (s - cap_pop0) / 4 - 3;
    a = (a - cap_pop0) / 4 + 4;
    reset_lane(1, 0.005, 1'b1, 1'b1);
    reg_check(ADDR_STATUS, 32'h0400_0000, 32'h0500_0000, "buffer 0 after the lane reset");
    cap_check0(2, s, a, -1, "buffer 0 stopped by the alignment loss");
    wait_first_beat(3000);
    report_marker_latency();
    wait_output_frame(first_beat_frame + 1);
    reset_lane(0, 0.44, 1'b1, 1'b1);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);
    reset_lane(2, 0.81, 1'b1, 1'b1);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);
    reset_lane(3, 0.13, 1'b1, 1'b1);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);

    // the shortest core reset while a swap waits
    reset_core_short(0.3);
    wait_links();
    cap_config(32'h0000_1002);
    swap(1'b1, 200, s, a);
    set_window(1'b1);
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);

    // core reset; the coefficient memories keep their contents, bank 0 holds FIR set B
    reset_core(0.3, 1'b1);
    wait_links();
    cap_config(32'h0000_1002);
    swap(1'b1, 200, s, a);
    set_window(1'b1);
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    report_marker_latency();
    wait_output_frame(first_beat_frame + 1);
    print_latency_figure();
    expect_frames_checked(10);
  endtask

  // each reset alone with the window closed and the datapath gates off
  task automatic test_reset_closed();
    bit ok;
    longint s;
    longint a;
    logic [31:0] status;
    startup(1'b1);
    load_fir(SET_A);
    load_eq(SET_A);
    swap(1'b0, 200, s, a);
    swap(1'b1, 200, s, a);
    load_fir(SET_B);
    wait_links();
    set_offsets(-14.0, -2.0, -7.5, 0.0);
    align_first(RELEASE_RESET);

    // a short window shows the latency, then idle again
    set_window(1'b1);
    wait_first_beat(3000);
    report_marker_latency();
    set_window(1'b0);
    wait_output_frame(window_close_frame(first_beat_frame));

    // state behind closed gates: a finished capture, settings away from reset
    cap_config(32'h0000_0001);
    cap_trigger(0, s, a);
    cap_wait_done(0, 200, ok);
    reg_write(ADDR_RELEASE, 32'd70);
    release_now = 70;
    read_status(status);
    if (status[ST_DP_RUN] || status[ST_WINDOW]) begin
      fail($sformatf("STATUS 0x%08h with the window closed and drained", status));
    end

    reset_host();
    reset_host_pending();
    reset_lane(2, 0.22, 1'b1, 1'b1);
    set_window(1'b1);
    wait_first_beat(3000);
    report_marker_latency();
    set_window(1'b0);
    wait_output_frame(window_close_frame(first_beat_frame));
    reset_lane(0, 0.61, 1'b1, 1'b1);
    reset_lane(1, 0.05, 1'b1, 1'b1);
    reset_lane(3, 0.87, 1'b1, 1'b1);
    set_window(1'b1);
    wait_first_beat(3000);
    set_window(1'b0);
    wait_output_frame(window_close_frame(first_beat_frame));

    // core reset behind closed gates: capture state, banks and settings all return to reset
    reset_core(0.005, 1'b0);
    wait_links();
    swap(1'b1, 200, s, a);
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    set_window(1'b1);
    wait_first_beat(3000);
    report_marker_latency();
    set_window(1'b0);
    wait_output_frame(window_close_frame(first_beat_frame));
    expect_frames_checked(5);
  endtask

  // lane errors and realignment after each
  task automatic test_lane_errors();
    bit ok;
    logic [31:0] status;
    bit dropped;
    int polls;
    int polls_after_drop;
    real bad_end_ns;
    startup(1'b1);
    load_active_a();
    wait_links();
    set_window(1'b1);
    set_offsets(0.0, -5.0, -14.0, -9.0);
    align_first(RELEASE_RESET);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);

    // marker while running
    alignment_lost(60);
    lane_marker_now(3);
    wait_cycles(60);
    read_status(status);
    if (status[15:12] != 4'b1000 || status[ST_ALIGNED] || status[ST_WINDOW] || status[11:8] != 4'hF) begin
      fail($sformatf("marker while running on lane 3: STATUS 0x%08h, expected LANE_FAULT 1000, not aligned, links up", status));
    end
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);

    // loss of block lock
    alignment_lost(60);
    lane_bad_headers(1, 40);
    dropped = 1'b0;
    for (int i = 0; i < 12; i++) begin
      read_status(status);
      if (!status[9]) begin
        dropped = 1'b1;
      end
    end
    if (!dropped) begin
      fail("lane 1 kept block lock through 40 invalid headers");
    end
    wait_links();
    read_status(status);
    if (status[15:12] != 4'b0010 || status[ST_ALIGNED]) begin
      fail($sformatf("after loss of lock on lane 1 STATUS 0x%08h, expected LANE_FAULT 0010 held", status));
    end
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);

    // one invalid header: a lane error without loss of lock
    alignment_lost(60);
    lane_bad_headers(0, 1);
    wait_cycles(60);
    read_status(status);
    if (status[15:12] != 4'b0001 || status[11:8] != 4'hF || status[ST_ALIGNED]) begin
      fail($sformatf("one invalid header on lane 0: STATUS 0x%08h, expected LANE_FAULT 0001 with all links up", status));
    end

    // block lock hysteresis on a lane that is not aligned
    lane_bad_headers(2, 15);
    for (int i = 0; i < 10; i++) begin
      read_status(status);
      if (!status[10]) begin
        fail("lane 2 lost block lock on 15 invalid headers");
        break;
      end
    end
    wait_cycles(100);
    lane_bad_headers(2, 40);
    wait_lane_idle(2);
    bad_end_ns = $realtime;
    read_status(status);
    if (status[10]) begin
      fail("lane 2 still locked after 40 invalid headers");
    end
    #(bad_end_ns + 60.0 * LANE_NS - $realtime);
    lane_bad_headers(2, 1);
    wait_lane_idle(2);
    #(40.0 * LANE_NS);
    read_status(status);
    if (status[10]) begin
      fail("lane 2 locked again before 64 valid headers in a row");
    end

    // Lock takes exactly 64 valid headers in a row. Runs of 63 between invalid headers never
    // lock. Sixteen invalid headers right after a lock drop it and restart the count from 0,
    // and the 63 valid headers after them must not lock either.
    for (int p = 0; p < 4; p++) begin
      lane_header_run(p, 0, 40);
      lane_header_run(p, 63, 1);
      lane_header_run(p, 63, 1);
      lane_header_run(p, 63, 1);
      lane_header_run(p, 64, 16);
      lane_header_run(p, 63, 1);
      lane_header_run(p, 64, 1);
      lane_start_runs(p);
    end
    expect_unlocked(50, 40 + 3 * 64 + 32, "during runs of 63 valid headers", polls);
    expect_unlocked(40 + 4 * 64 + 16 + 8, 40 + 4 * 64 + 16 + 64 + 32, "during 63 valid headers after a lock loss",
                    polls_after_drop);
    for (int p = 0; p < 4; p++) begin
      wait_lane_idle(p);
    end
    #(8.0 * LANE_NS);
    read_status(status);
    if (status[11:8] != 4'hF) begin
      fail($sformatf("LINK_UP %04b after a run of 64 valid headers", status[11:8]));
    end
    $display("block lock: %0d and %0d polls during the runs of 63 valid headers", polls, polls_after_drop);
    wait_links();

    // another control block
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    alignment_lost(60);
    lane_control_block(2);
    wait_cycles(60);
    read_status(status);
    if (status[15:12] != 4'b0100 || status[ST_ALIGNED]) begin
      fail($sformatf("control block on lane 2: STATUS 0x%08h, expected LANE_FAULT 0100", status));
    end

    // late marker, then realignment after the failed attempt
    set_offsets(0.0, -5.0, 8.0, -9.0);
    align(RELEASE_RESET, 1'b0, 4'b0100, 4.0, 1'b0, ok);
    wait_cycles(6 * FRAME_CYCLES);
    read_status(status);
    if (status[ST_WINDOW] || status[ST_ALIGNED]) begin
      fail($sformatf("STATUS 0x%08h after a late marker: the window must stay closed", status));
    end
    set_offsets(0.0, -5.0, -14.0, -9.0);
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    report_marker_latency();
    wait_output_frame(first_beat_frame);

    // a lane reset while ARMED only delays the alignment
    armed_lane_reset = 2;
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);

    // a marker ahead of the arm after a lane reset
    reset_lane(0, 0.3, 1'b1, 1'b0);
    wait_links();
    lane_marker_now(0);
    lane_marker_now(2);
    wait_cycles(40);
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    report_marker_latency();
    wait_output_frame(first_beat_frame + 1);
    print_latency_figure();
    expect_frames_checked(7);

    // A late marker with a control block behind it stays the only entry, so the next arm finds
    // it at the head while the realign is pending. The arrival count must keep its old value.
    set_offsets(0.0, -5.0, 8.0, -9.0);
    fork
      control_after_marker(2);
    join_none
    align(RELEASE_RESET, 1'b0, 4'b0100, 4.0, 1'b0, ok);
    arrival_hold = 4'b0100;
    set_offsets(0.0, -5.0, -14.0, -9.0);
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);
  endtask

  // control block right behind the next marker of lane p
  task automatic control_after_marker(input int p);
    while (!lane_busy(p)) begin
      @(posedge core_clk);
    end
    while (lane_busy(p)) begin
      @(posedge core_clk);
    end
    lane_control_block(p);
  endtask

  function automatic int current_frame();
    longint rel;
    rel = now_cycle() - input_boundary(0);
    return (rel < 0) ? -1 : int'(rel / FRAME_CYCLES);
  endfunction

  // window opens and closes mid-traffic, with the automatic captures
  task automatic test_window();
    logic [31:0] status;
    longint s;
    longint a;
    int open_frame;
    int close_frame;
    bit done;
    startup(1'b1);
    load_active_a();
    wait_links();
    set_offsets(-6.0, 0.0, -11.0, -14.0);
    align_first(RELEASE_RESET);
    cap_config(32'h0000_1011);

    // six frames open: three flushed, three kept, all drained after the close
    set_window(1'b1);
    open_frame = window_open_frame(current_frame());
    wait_until_cycle(input_boundary(open_frame + 2) + 20);
    read_status(status);
    if (!status[ST_WINDOW] || !status[ST_DP_RUN] || !status[ST_CAP0_BUSY]) begin
      fail($sformatf("STATUS 0x%08h inside the window: WINDOW_ACTIVE, DP_RUN and CAP0_BUSY expected", status));
    end
    wait_until_cycle(input_boundary(open_frame + 5) + 20);
    set_window(1'b0);
    close_frame = window_close_frame(open_frame + FLUSH_FRAMES);
    if (close_frame != open_frame + 6) begin
      fail($sformatf("bench: window model closes at frame %0d, planned %0d", close_frame, open_frame + 6));
    end
    wait_output_frame(close_frame);
    wait_cycles(40);
    read_status(status);
    if (status[ST_WINDOW] || status[ST_DP_RUN] || status[ST_CAP0_BUSY] || status[ST_CAP1_BUSY]
        || !status[ST_CAP0_DONE] || !status[ST_CAP1_DONE]) begin
      fail($sformatf("STATUS 0x%08h after the window drained: window off, both captures done", status));
    end
    cap_check0(1, 32 * open_frame, 32 * open_frame, 32 * 6, "buffer 0 started by the window");
    cap_check1(output_start(open_frame + FLUSH_FRAMES), output_start(open_frame + FLUSH_FRAMES), 0, 0, 256,
               "buffer 1 started by the window");

    // one kept frame
    set_window(1'b1);
    open_frame = window_open_frame(current_frame());
    wait_until_cycle(input_boundary(open_frame + 3) + 20);
    set_window(1'b0);
    wait_output_frame(open_frame + 4);
    wait_cycles(40);
    cap_check0(1, 32 * open_frame, 32 * open_frame, 32 * 4, "short window, buffer 0");
    cap_check1(output_start(open_frame + FLUSH_FRAMES), output_start(open_frame + FLUSH_FRAMES), 0, 0, 128,
               "short window, buffer 1");

    // closed during the flush: nothing leaves, and buffer 1, started by the opening, waits for a beat
    set_window(1'b1);
    open_frame = window_open_frame(current_frame());
    wait_until_cycle(input_boundary(open_frame + 1) + 20);
    set_window(1'b0);
    wait_output_frame(open_frame + 4);
    read_status(status);
    if (!status[ST_CAP1_BUSY] || status[ST_CAP1_DONE] || status[ST_CAP0_BUSY] || !status[ST_CAP0_DONE]) begin
      fail($sformatf("STATUS 0x%08h after a window closed in its flush: buffer 0 done, buffer 1 recording", status));
    end
    cap_check0(1, 32 * open_frame, 32 * open_frame, 32 * 2, "window closed in its flush, buffer 0");
    reg_check(ADDR_CAP_COUNT, 32'h0, 32'h01FF_0000, "buffer 1 count after a start with no beat");

    // close and reopen on the next boundary: the drain of one meets the flush of the next
    set_window(1'b1);
    open_frame = window_open_frame(current_frame());
    wait_until_cycle(input_boundary(open_frame + 4) + 20);
    set_window(1'b0);
    wait_until_cycle(input_boundary(open_frame + 5) + 20);
    set_window(1'b1);
    wait_until_cycle(input_boundary(open_frame + 10) + 20);
    set_window(1'b0);
    wait_output_frame(open_frame + 11);
    wait_cycles(40);
    cap_check0(1, 32 * (open_frame + 6), 32 * (open_frame + 6), 32 * 5, "reopened window, buffer 0");

    // buffer 1 still records the first window's beats when the second opens
    cap_check1(output_start(open_frame + FLUSH_FRAMES), output_start(open_frame + 9), 0, 0, 256, "reopened window, buffer 1");
    if (cap1_start != output_start(open_frame + FLUSH_FRAMES) && cap1_start != output_start(open_frame + 9)) begin
      fail($sformatf("buffer 1 started at cycle %0d, not with either window", cap1_start));
    end

    // opened and closed again inside one frame: no window at all
    wait_until_cycle(input_boundary(current_frame() + 1) + 20);
    reg_write_timed(ADDR_CTRL, 32'h1, s, a);
    window_event(s, a, 1'b1);
    reg_write_timed(ADDR_CTRL, 32'h0, s, a);
    window_event(s, a, 1'b0);
    if (a > input_boundary(current_frame() + 1) - DECIDE_BEFORE) begin
      note("the open and close writes did not fit inside one frame");
    end
    wait_cycles(8 * FRAME_CYCLES);
    read_status(status);
    if (status[ST_WINDOW] || status[ST_CAP0_BUSY]) begin
      fail($sformatf("STATUS 0x%08h after a request withdrawn inside one frame", status));
    end
    expect_frames_checked(8);
  endtask

  // coefficient stores: loading, read-back, staging and bank swaps
  task automatic test_coef();
    logic [31:0] data;
    longint s;
    longint a;
    longint rel;
    bit ok;
    startup(1'b1);

    // swaps while nothing runs take effect at once, also before the first alignment
    swap(1'b0, 60, s, a);
    swap(1'b1, 60, s, a);
    swap(1'b0, 60, s, a);
    swap(1'b1, 60, s, a);

    // both stores at once with no window, FIR read back from the loading bank
    load_interleaved(SET_A, SET_A);
    check_fir_readback(SET_A, "set A in the loading bank");

    // one staging register per region; the high write takes whatever was staged last
    u_ahb.clear();
    u_ahb.push_write(fir_addr(3, 1'b0), 32'h1111_2222);
    u_ahb.push_write(fir_addr(4, 1'b0), 32'h3333_4444);
    u_ahb.push_write(eq_addr(1, 9, 1'b0), eq_coef[SET_A][1][9][31:0]);
    u_ahb.push_write(fir_addr(7, 1'b1), 32'h5555_6666);
    u_ahb.push_write(eq_addr(1, 9, 1'b1), eq_coef[SET_A][1][9][63:32]);
    u_ahb.push_read(fir_addr(7, 1'b0));
    u_ahb.push_read(fir_addr(7, 1'b1));
    bus_run(1'b0);
    if (u_ahb.q_rdata[5] != 32'h3333_4444 || u_ahb.q_rdata[6] != 32'h5555_6666) begin
      fail($sformatf("FIR branch 7 holds %08h_%08h after staged writes, expected 55556666_33334444",
                     u_ahb.q_rdata[6], u_ahb.q_rdata[5]));
    end
    u_ahb.clear();
    u_ahb.push_write(fir_addr(7, 1'b0), fir_coef[SET_A][7][31:0]);
    u_ahb.push_write(fir_addr(7, 1'b1), fir_coef[SET_A][7][63:32]);
    run_writes("FIR branch 7 restored");
    check_fir_readback(SET_A, "set A after the staging checks");

    // set A active, set B loading
    swap(1'b0, 60, s, a);
    swap(1'b1, 60, s, a);
    load_fir(SET_B);
    load_eq(SET_B);
    check_fir_readback(SET_B, "set B in the loading bank");

    wait_links();
    set_window(1'b1);
    set_offsets(0.0, -8.0, -14.0, -3.0);
    align_first(RELEASE_RESET);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame + 1);

    // FIR swap just after a boundary, then writes to the new loading bank as soon as it completes
    rel = now_cycle() - input_boundary(0);
    wait_cycles(int'((FRAME_CYCLES + 6 - rel % FRAME_CYCLES) % FRAME_CYCLES));
    u_ahb.clear();
    u_ahb.push_write(ADDR_CMD, CMD_FIR_SWAP);
    for (int b = 0; b < 16; b++) begin
      u_ahb.push_write(fir_addr(b, 1'b0), fir_coef[SET_A][b][31:0]);
      u_ahb.push_write(fir_addr(b, 1'b1), fir_coef[SET_A][b][63:32]);
    end
    fir_swap_start[fir_swaps] = now_cycle();
    fir_swap_ack[fir_swaps] = -1;
    fir_swaps = fir_swaps + 1;
    run_writes("FIR swap followed by writes");
    fir_swap_start[fir_swaps - 1] = cycle_at(u_ahb.q_start_ns[0]);
    fir_swap_ack[fir_swaps - 1] = cycle_at(u_ahb.q_done_ns[0]);
    fir_active = 1 - fir_active;
    $display("FIR swap completed %0d cycles after its request", fir_swap_ack[fir_swaps - 1] - fir_swap_start[fir_swaps - 1]);
    wait_cycles(5 * FRAME_CYCLES);

    // EQ swap just after an output frame boundary, then EQ writes at once
    rel = now_cycle() - output_start(0);
    wait_cycles(int'((FRAME_CYCLES + 4 - rel % FRAME_CYCLES) % FRAME_CYCLES));
    u_ahb.clear();
    u_ahb.push_write(ADDR_CMD, CMD_EQ_SWAP);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        u_ahb.push_write(eq_addr(p, k, 1'b0), eq_coef[SET_A][p][k][31:0]);
        u_ahb.push_write(eq_addr(p, k, 1'b1), eq_coef[SET_A][p][k][63:32]);
      end
    end
    eq_swap_start[eq_swaps] = now_cycle();
    eq_swap_ack[eq_swaps] = -1;
    eq_swaps = eq_swaps + 1;
    run_writes("EQ swap followed by writes");
    eq_swap_start[eq_swaps - 1] = cycle_at(u_ahb.q_start_ns[0]);
    eq_swap_ack[eq_swaps - 1] = cycle_at(u_ahb.q_done_ns[0]);
    eq_active = 1 - eq_active;
    $display("EQ swap completed %0d cycles after its request", eq_swap_ack[eq_swaps - 1] - eq_swap_start[eq_swaps - 1]);

    // The same words again while the equalizers read, channels downwards. Back-to-back writes
    // keep one phase to the sample slot, so the high halves wait 8 to 11 idle cycles and meet
    // both cycles of the slot. A held write that lands on another channel overwrites one
    // written just before.
    u_ahb.clear();
    for (int p = 0; p < 4; p++) begin
      for (int k = 7; k >= 0; k--) begin
        u_ahb.push_write(eq_addr(p, k, 1'b0), eq_coef[SET_A][p][k][31:0]);
        for (int i = 0; i < 8 + (k + p) % 4; i++) begin
          u_ahb.push(2'b00, 1'b0, 32'h0, 32'h0, 3'b010, 1'b1, 0);
        end
        u_ahb.push_write(eq_addr(p, k, 1'b1), eq_coef[SET_A][p][k][63:32]);
        if (u_ahb.queued >= 48) begin
          run_writes("EQ writes during traffic");
        end
      end
    end
    if (u_ahb.queued > 0) begin
      run_writes("EQ writes during traffic");
    end
    wait_cycles(5 * FRAME_CYCLES);

    // the loading bank reads back while the other one broadcasts
    check_fir_readback(SET_A, "loading bank read during traffic");
    swap(1'b0, 3 * FRAME_CYCLES, s, a);
    swap(1'b1, 3 * FRAME_CYCLES, s, a);
    wait_cycles(5 * FRAME_CYCLES);

    // aligned with the window closed: the equalizer swaps at once, the FIR store at a boundary
    set_window(1'b0);
    wait_cycles(int'(latency_rel) + 5 * FRAME_CYCLES);
    swap(1'b1, 80, s, a);
    swap(1'b0, FRAME_CYCLES + 80, s, a);
    set_window(1'b1);
    wait_cycles(int'(latency_rel) + 8 * FRAME_CYCLES);
    expect_frames_checked(20);
  endtask

  // AHB-Lite port: responses, decode, pipelining
  task automatic test_ahb();
    logic [31:0] unmapped [14];
    logic [31:0] read_only [10];
    logic [31:0] write_only [4];
    logic [2:0] sizes [4];
    startup(1'b0);

    // hclk registers answer with no wait state
    u_ahb.clear();
    u_ahb.push_read(ADDR_ID);
    u_ahb.push_write(ADDR_SCRATCH, 32'hA5A5_0F0F);
    u_ahb.push_read(ADDR_SCRATCH);
    u_ahb.push_read(ADDR_HSTATUS);
    u_ahb.push_write(ADDR_SCRATCH, 32'h1234_5678);
    u_ahb.push_read(ADDR_SCRATCH);
    bus_run(1'b0);
    for (int i = 0; i < 6; i++) begin
      if (u_ahb.q_resp[i] != RESP_OKAY || u_ahb.q_waits[i] != 0) begin
        fail($sformatf("hclk register access %0d: %s after %0d wait cycles", i, resp_name(u_ahb.q_resp[i]), u_ahb.q_waits[i]));
      end
    end
    if (u_ahb.q_rdata[0] != ID_VALUE || u_ahb.q_rdata[2] != 32'hA5A5_0F0F || u_ahb.q_rdata[3][0] != 1'b0
        || u_ahb.q_rdata[5] != 32'h1234_5678) begin
      fail($sformatf("hclk registers read %08h %08h %08h %08h", u_ahb.q_rdata[0], u_ahb.q_rdata[2],
                     u_ahb.q_rdata[3], u_ahb.q_rdata[5]));
    end

    // register fields
    reg_write(ADDR_RELEASE, 32'hFFFF_F2AA);
    reg_check(ADDR_RELEASE, 32'h2AA, 32'hFFFF_FFFF, "ALIGN_RELEASE field");
    reg_write(ADDR_RELEASE, 32'h155);
    reg_check(ADDR_RELEASE, 32'h155, 32'hFFFF_FFFF, "ALIGN_RELEASE field");
    reg_write(ADDR_RELEASE, 32'h0);
    reg_check(ADDR_RELEASE, 32'h1, 32'hFFFF_FFFF, "ALIGN_RELEASE written as 0");
    reg_write(ADDR_RELEASE, 32'h3FF);
    reg_check(ADDR_RELEASE, 32'h3FE, 32'hFFFF_FFFF, "ALIGN_RELEASE written as 1023");
    reg_write(ADDR_RELEASE, 32'(RELEASE_RESET));
    reg_write(ADDR_CAP_CFG, 32'hFFFF_FFFF);
    reg_check(ADDR_CAP_CFG, 32'h00FF_1113, 32'hFFFF_FFFF, "CAP_CFG fields");
    reg_write(ADDR_CAP_CFG, 32'h0);
    reg_check(ADDR_CAP_CFG, 32'h0, 32'hFFFF_FFFF, "CAP_CFG cleared");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL.WINDOW");
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL.WINDOW");
    reg_check(ADDR_HSTATUS, 32'h0, 32'hFFFF_FFFF, "HSTATUS");
    reg_write(ADDR_CMD, 32'h0);
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_F0FF, "STATUS after a CMD write of 0");

    // two swaps in one command, both at once with nothing running
    reg_write(ADDR_CMD, CMD_FIR_SWAP | CMD_EQ_SWAP);
    reg_check(ADDR_STATUS, 32'h0030_0000, 32'hFFFF_F0FF, "STATUS after FIR_SWAP and EQ_SWAP in one write");
    reg_write(ADDR_CMD, CMD_FIR_SWAP | CMD_EQ_SWAP);
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_F0FF, "STATUS after the second double swap");

    // ERROR responses decided in the hclk domain
    sizes = '{3'b000, 3'b001, 3'b011, 3'b100};
    for (int i = 0; i < 4; i++) begin
      expect_error(1'b1, ADDR_SCRATCH, sizes[i], 1'b1, "non-word write");
      expect_error(1'b0, ADDR_SCRATCH, sizes[i], 1'b1, "non-word read");
      expect_error(1'b1, ADDR_CTRL, sizes[i], 1'b1, "non-word write");
      expect_error(1'b0, ADDR_STATUS, sizes[i], 1'b1, "non-word read");
    end
    unmapped = '{32'h000C, 32'h0010, 32'h00FC, 32'h0130, 32'h0128, 32'h0200, 32'h0FFC,
                 32'h1200, 32'h1FFC, 32'h2800, 32'h3FFC, 32'h5000, 32'h8000, 32'hFFFC};
    for (int i = 0; i < 14; i++) begin
      expect_error(1'b1, unmapped[i], 3'b010, 1'b1, "unmapped write");
      expect_error(1'b0, unmapped[i], 3'b010, 1'b1, "unmapped read");
    end
    for (int i = 1; i < 4; i++) begin
      expect_error(1'b1, ADDR_SCRATCH + 32'(i), 3'b010, 1'b1, "unaligned write");
      expect_error(1'b0, ADDR_RELEASE + 32'(i), 3'b010, 1'b1, "unaligned read");
      expect_error(1'b1, fir_addr(2, 1'b0) + 32'(i), 3'b010, 1'b1, "unaligned write");
    end
    read_only = '{ADDR_ID, ADDR_HSTATUS, ADDR_STATUS, ADDR_ARRIVAL, ADDR_ARRIVAL + 32'h4, ADDR_ARRIVAL + 32'h8,
                  ADDR_ARRIVAL + 32'hC, ADDR_CAP_COUNT, ADDR_CAP0 + 32'h10, ADDR_CAP1 + 32'h7FC};
    for (int i = 0; i < 10; i++) begin
      expect_error(1'b1, read_only[i], 3'b010, 1'b1, "write to a read-only register");
    end
    write_only[0] = ADDR_CMD;
    write_only[1] = eq_addr(0, 0, 1'b0);
    write_only[2] = eq_addr(3, 63, 1'b1);
    write_only[3] = eq_addr(2, 17, 1'b0);
    for (int i = 0; i < 4; i++) begin
      expect_error(1'b0, write_only[i], 3'b010, 1'b1, "read of a write-only register");
    end
    reg_check(ADDR_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH after refused writes");
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after refused writes");
    reg_check(ADDR_RELEASE, 32'(RELEASE_RESET), 32'h3FF, "ALIGN_RELEASE after refused writes");

    // decode ignores haddr[31:16]
    reg_write(32'hABCD_0004, 32'h0C0F_FEE0);
    reg_check(ADDR_SCRATCH, 32'h0C0F_FEE0, 32'hFFFF_FFFF, "SCRATCH written with upper address bits");
    reg_write(32'h8000_010C, 32'd77);
    reg_check(32'h0001_010C, 32'd77, 32'h3FF, "ALIGN_RELEASE through upper address bits");

    // IDLE and BUSY, a second slave with wait states, and our address phase held while HREADY is low
    u_ahb.clear();
    u_ahb.push(2'b00, 1'b1, ADDR_SCRATCH, 32'hFFFF_FFFF, 3'b010, 1'b1, 0);
    u_ahb.push(2'b01, 1'b1, ADDR_SCRATCH, 32'hFFFF_FFFF, 3'b010, 1'b1, 0);
    u_ahb.push(2'b10, 1'b1, ADDR_SCRATCH, 32'hDEAD_DEAD, 3'b010, 1'b0, 3);
    u_ahb.push(2'b10, 1'b1, ADDR_SCRATCH, 32'h2468_ACE0, 3'b010, 1'b1, 0);
    u_ahb.push(2'b10, 1'b0, ADDR_SCRATCH, 32'h0, 3'b010, 1'b0, 2);
    u_ahb.push(2'b10, 1'b1, ADDR_RELEASE, 32'd88, 3'b010, 1'b1, 0);
    u_ahb.push(2'b10, 1'b0, ADDR_SCRATCH, 32'h0, 3'b010, 1'b1, 0);
    u_ahb.push(2'b10, 1'b0, ADDR_RELEASE, 32'h0, 3'b010, 1'b1, 0);
    bus_run(1'b0);
    for (int i = 0; i < 8; i++) begin
      if (u_ahb.q_resp[i] != RESP_OKAY) begin
        fail($sformatf("mixed transfer %0d: %s", i, resp_name(u_ahb.q_resp[i])));
      end
    end
    if (u_ahb.q_rdata[6] != 32'h2468_ACE0 || u_ahb.q_rdata[7][9:0] != 10'd88) begin
      fail($sformatf("after IDLE, BUSY and another slave's transfers: SCRATCH 0x%08h, ALIGN_RELEASE 0x%08h",
                     u_ahb.q_rdata[6], u_ahb.q_rdata[7]));
    end

    // transfers with hsel 0 at our addresses change nothing here
    u_ahb.clear();
    u_ahb.push_write(ADDR_SCRATCH, 32'h1357_9BDF);
    u_ahb.push(2'b10, 1'b1, ADDR_SCRATCH, 32'hBAD0_0001, 3'b010, 1'b0, 0);
    u_ahb.push(2'b10, 1'b1, ADDR_RELEASE, 32'd300, 3'b010, 1'b0, 1);
    u_ahb.push(2'b10, 1'b1, ADDR_CTRL, 32'h1, 3'b010, 1'b0, 0);
    u_ahb.push(2'b10, 1'b1, ADDR_ID, 32'h0, 3'b010, 1'b0, 0);
    u_ahb.push(2'b10, 1'b0, 32'h0200, 32'h0, 3'b000, 1'b0, 2);
    u_ahb.push(2'b10, 1'b1, ADDR_SCRATCH, 32'hBAD0_0002, 3'b010, 1'b0, 0);
    u_ahb.push_read(ADDR_SCRATCH);
    u_ahb.push_read(ADDR_RELEASE);
    u_ahb.push_read(ADDR_CTRL);
    bus_run(1'b0);
    for (int i = 0; i < 10; i++) begin
      if (u_ahb.q_resp[i] != RESP_OKAY) begin
        fail($sformatf("transfer %0d around another slave's transfers: %s", i, resp_name(u_ahb.q_resp[i])));
      end
    end
    if (u_ahb.q_rdata[7] != 32'h1357_9BDF || u_ahb.q_rdata[8][9:0] != 10'd88 || u_ahb.q_rdata[9][0] != 1'b0) begin
      fail($sformatf("another slave's writes reached us: SCRATCH 0x%08h ALIGN_RELEASE 0x%08h CTRL 0x%08h",
                     u_ahb.q_rdata[7], u_ahb.q_rdata[8], u_ahb.q_rdata[9]));
    end

    // a transfer right behind an ERROR goes through
    u_ahb.clear();
    u_ahb.push_write(ADDR_ID, 32'h0);
    u_ahb.push_write(ADDR_SCRATCH, 32'h7777_0001);
    u_ahb.push_read(ADDR_CMD);
    u_ahb.push_write(ADDR_RELEASE, 32'd99);
    u_ahb.push_read(ADDR_SCRATCH);
    u_ahb.push_read(ADDR_RELEASE);
    bus_run(1'b0);
    if (u_ahb.q_resp[0] != RESP_ERROR || u_ahb.q_resp[1] != RESP_OKAY || u_ahb.q_resp[2] != RESP_ERROR
        || u_ahb.q_resp[3] != RESP_OKAY || u_ahb.q_rdata[4] != 32'h7777_0001 || u_ahb.q_rdata[5][9:0] != 10'd99) begin
      fail($sformatf("transfers behind ERROR responses: %s %s %s %s, SCRATCH 0x%08h ALIGN_RELEASE 0x%08h",
                     resp_name(u_ahb.q_resp[0]), resp_name(u_ahb.q_resp[1]), resp_name(u_ahb.q_resp[2]),
                     resp_name(u_ahb.q_resp[3]), u_ahb.q_rdata[4], u_ahb.q_rdata[5]));
    end

    // back-to-back core-side writes, then back-to-back reads
    u_ahb.clear();
    for (int i = 0; i < 8; i++) begin
      u_ahb.push_write(ADDR_RELEASE, 32'(100 + i));
      u_ahb.push_write(ADDR_CAP_CFG, 32'(i * 32'h0011_0101) & 32'h00FF_1113);
      u_ahb.push_write(ADDR_SCRATCH, 32'(i));
      u_ahb.push_write(fir_addr(20 + i, 1'b0), 32'(32'h0101_0000 * i + 1));
      u_ahb.push_write(fir_addr(20 + i, 1'b1), 32'(32'h0202_0000 * i + 2));
    end
    run_writes("back-to-back writes");
    u_ahb.clear();
    u_ahb.push_read(ADDR_RELEASE);
    u_ahb.push_read(ADDR_CAP_CFG);
    u_ahb.push_read(ADDR_SCRATCH);
    for (int i = 0; i < 8; i++) begin
      u_ahb.push_read(fir_addr(20 + i, 1'b0));
      u_ahb.push_read(fir_addr(20 + i, 1'b1));
    end
    bus_run(1'b0);
    if (u_ahb.q_rdata[0][9:0] != 10'd107 || (u_ahb.q_rdata[1] & 32'h00FF_1113) != (32'(7 * 32'h0011_0101) & 32'h00FF_1113)
        || u_ahb.q_rdata[2] != 32'd7) begin
      fail($sformatf("after back-to-back writes: ALIGN_RELEASE 0x%08h CAP_CFG 0x%08h SCRATCH 0x%08h",
                     u_ahb.q_rdata[0], u_ahb.q_rdata[1], u_ahb.q_rdata[2]));
    end
    for (int i = 0; i < 8; i++) begin
      if (u_ahb.q_resp[3 + 2 * i] != RESP_OKAY || u_ahb.q_rdata[3 + 2 * i] != 32'(32'h0101_0000 * i + 1)
          || u_ahb.q_rdata[4 + 2 * i] != 32'(32'h0202_0000 * i + 2)) begin
        fail($sformatf("FIR branch %0d reads %08h_%08h after back-to-back writes", 20 + i,
                       u_ahb.q_rdata[4 + 2 * i], u_ahb.q_rdata[3 + 2 * i]));
      end
    end
    reg_write(ADDR_RELEASE, 32'(RELEASE_RESET));
    reg_write(ADDR_CAP_CFG, 32'h0);

    // a write still pending when the core leaves reset
    reset_core_pending();

    // hclk side reset with an access in its first cycle
    reset_host();

    // short core resets met by a setting and a coefficient write
    reset_sweep(SWEEP_RELEASE);
    reset_sweep(SWEEP_FIR);

    // short hclk side resets met by a setting write
    host_reset_sweep(2.0);
    host_reset_sweep(3.2);
    host_reset_sweep(4.0);
    @(posedge hclk);
    hclk_half_ns = HCLK_HALF_NS;
    repeat (3) @(posedge hclk);
  endtask

  // capture buffers, triggered with and without a window
  task automatic test_capture();
    logic [31:0] status;
    longint s;
    longint a;
    longint s2;
    longint a2;
    int open_frame;
    bit done;
    startup(1'b1);
    load_active_a();
    wait_links();
    set_offsets(-14.0, -1.0, 0.0, -7.0);
    align_first(RELEASE_RESET);

    // buffer 0 of partition 2 with no window and the capture control idle for a while
    cap_config(32'h0000_0002);
    wait_cycles(600);
    cap_trigger(0, s, a);
    read_status(status);
    if (!status[ST_CAP0_BUSY] || status[ST_CAP0_DONE]) begin
      fail($sformatf("STATUS 0x%08h right after a capture trigger with no window", status));
    end
    expect_error(1'b0, ADDR_CAP0, 3'b010, 1'b0, "read of buffer 0 while it records");
    cap_wait_done(0, 120, done);
    cap_check0(2, (s - cap_pop0) / 4 - 3, (a - cap_pop0) / 4 + 4, 256, "buffer 0 triggered with no window");

    // buffer 1 triggered with no window waits for the first valid beat
    cap_trigger(1, s, a);
    wait_cycles(200);
    read_status(status);
    if (!status[ST_CAP1_BUSY]) begin
      fail($sformatf("STATUS 0x%08h: buffer 1 must be recording while it waits for output", status));
    end
    expect_error(1'b0, ADDR_CAP1 + 32'h18, 3'b010, 1'b0, "read of buffer 1 while it records");
    u_ahb.clear();
    u_ahb.push_read(ADDR_CAP0 + 32'h8);
    bus_run(1'b0);
    if (u_ahb.q_resp[0] != RESP_OKAY) begin
      fail("read of buffer 0 refused while buffer 1 records");
    end
    set_window(1'b1);
    open_frame = window_open_frame(current_frame());
    wait_output_frame(open_frame + FLUSH_FRAMES + 1);
    cap_wait_done(1, 60, done);
    cap_check1(output_start(open_frame + FLUSH_FRAMES), output_start(open_frame + FLUSH_FRAMES), 0, 0, 256,
               "buffer 1 triggered ahead of the window");

    // a second trigger while recording is ignored; a new start clears DONE
    cap_config(32'h0000_0003);
    cap_trigger(0, s, a);
    read_status(status);
    if (status[ST_CAP0_DONE] || !status[ST_CAP0_BUSY]) begin
      fail($sformatf("STATUS 0x%08h: a new capture start must clear DONE", status));
    end
    wait_cycles(200);
    cap_trigger(0, s2, a2);
    cap_wait_done(0, 120, done);
    cap_check0(3, (s - cap_pop0) / 4 - 3, (a - cap_pop0) / 4 + 4, 256, "buffer 0 with a second trigger while recording");

    // buffer 1 for one channel, ended by the window close
    cap_config(32'h0082_0103);
    cap_trigger(1, s, a);
    wait_until_cycle(output_start(current_frame() + 1) + 200);
    wait_until_cycle(input_boundary(current_frame() + 4) + 20);
    set_window(1'b0);
    wait_cycles(int'(latency_rel) + 3 * FRAME_CYCLES);
    cap_wait_done(1, 60, done);
    cap_check1(s, a + 8, 1, 130, -1, "buffer 1 on channel 130");

    // buffer 0 started inside a window stops where the window closes
    set_window(1'b1);
    open_frame = window_open_frame(current_frame());
    wait_until_cycle(input_boundary(open_frame + 3) + 50);
    cap_trigger(0, s, a);
    wait_until_cycle(input_boundary(open_frame + 4) + 20);
    set_window(1'b0);
    wait_cycles(int'(latency_rel) + 3 * FRAME_CYCLES);
    cap_wait_done(0, 60, done);
    begin
      logic [31:0] counts;
      longint k_low;
      reg_read(ADDR_CAP_COUNT, counts);
      k_low = 32 * (open_frame + 5) - longint'(counts[8:0]);
      cap_check0(3, k_low, k_low, -1, "buffer 0 stopped by the window close");
      if (k_low < (s - cap_pop0) / 4 - 3 || k_low > (a - cap_pop0) / 4 + 4) begin
        fail($sformatf("buffer 0 holds %0d words, so it started at word %0d, outside the trigger's words %0d..%0d",
                       counts[8:0], k_low, (s - cap_pop0) / 4 - 3, (a - cap_pop0) / 4 + 4));
      end
    end
    expect_frames_checked(4);

    // short core resets met by a capture read, with words of the last captures to read
    sweep_cap_addr[0] = ADDR_CAP0 + 32'h18;
    sweep_cap_addr[1] = ADDR_CAP1 + 32'h2C;
    reg_read(sweep_cap_addr[0], sweep_cap_word[0]);
    reg_read(sweep_cap_addr[1], sweep_cap_word[1]);
    if (sweep_cap_word[0] == sweep_cap_word[1]) begin
      fail($sformatf("bench: both capture words of the reset sweep read %08h", sweep_cap_word[0]));
    end
    reset_sweep(SWEEP_CAPTURE);
  endtask

  // lane phases drifting over a long run, then past what the buffer absorbs
  task automatic test_drift();
    logic [31:0] status;
    bit ok;
    startup(1'b1);
    load_active_a();
    wait_links();
    set_window(1'b1);
    set_offsets(-14.0, -7.0, -3.0, 0.0);
    align_first(RELEASE_RESET);
    wait_first_beat(3000);

    // the latest lane later and the earliest earlier by just under two core cycles, then back
    lane_drift(3, 0.0029, 600);
    lane_drift(0, -0.0029, 600);
    lane_drift(1, 0.002, 600);
    lane_drift(2, -0.002, 600);
    #(600.0 * LANE_NS);
    read_status(status);
    if (!status[ST_ALIGNED] || status[15:12] != 4'h0) begin
      fail($sformatf("STATUS 0x%08h with the lanes drifted by 1.74 ns", status));
    end
    lane_drift(3, -0.0029, 600);
    lane_drift(0, 0.0029, 600);
    lane_drift(1, -0.002, 600);
    lane_drift(2, 0.002, 600);
    #(600.0 * LANE_NS);
    read_status(status);
    if (!status[ST_ALIGNED] || status[15:12] != 4'h0) begin
      fail($sformatf("STATUS 0x%08h after the lanes drifted back", status));
    end

    // the latest lane runs dry
    alignment_lost_later(2000);
    lane_drift(3, 0.05, 200);
    #(240.0 * LANE_NS);
    read_status(status);
    if (status[15:12] != 4'b1000 || status[ST_ALIGNED]) begin
      fail($sformatf("STATUS 0x%08h after lane 3 fell 10 ns behind: LANE_FAULT 1000 expected", status));
    end

    // realigned, the earliest lane overfills
    align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
    wait_first_beat(3000);
    wait_output_frame(first_beat_frame);
    alignment_lost_later(2000);
    lane_drift(0, -0.05, 200);
    #(240.0 * LANE_NS);
    read_status(status);
    if (status[15:12] != 4'b0001 || status[ST_ALIGNED]) begin
      fail($sformatf("STATUS 0x%08h after lane 0 ran 10 ns ahead: LANE_FAULT 0001 expected", status));
    end
    print_latency_figure();
    expect_frames_checked(30);
  endtask

  //--------------------------------------------------------------------------------------------
  // run selection

  // each run in a process of its own keeps the simulator's build small
  localparam int TEST_NAMES = 12;
  string test_names [TEST_NAMES];
  int    test_id;
  int    test_started = 0;
  bit    test_finished = 1'b0;

  initial begin
    wait (test_started == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 2);
    test_idle();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 3);
    test_deskew();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 4);
    test_reset_open();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 5);
    test_reset_closed();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 6);
    test_lane_errors();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 7);
    test_window();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 8);
    test_coef();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 9);
    test_ahb();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 10);
    test_capture();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 11);
    test_drift();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_started == 12);
    test_eq_saturation();
    test_finished = 1'b1;
  end

  initial begin
    error_count = 0;
    note_count = 0;
    run_over = 1'b0;
    align_strobe = 1'b0;
    release_now = RELEASE_RESET;
    cap_cfg_now = 32'h0;
    alignments_done = 0;
    fixed_lead_ns = -1.0;
    double_arm = 1'b0;
    strobe_cycles = 1;
    strobe_delay = 0;
    watch_release = 1'b0;
    watch_lead = 0;
    armed_lane_reset = -1;
    arrival_hold = 4'h0;
    arrival_offset = 20.0;
    calibrated = 1'b0;
    for (int p = 0; p < 4; p++) begin
      lane_offset_ns[p] = 0.0;
      marker_due_ns[p] = 0.0;
    end
    model_init();
    test_names = '{"workload", "idle", "deskew", "reset_open", "reset_closed", "lane_errors", "window", "coef", "ahb", "capture", "drift",
                  "eq_saturation"};
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_vectors();
    test_id = 0;
    for (int i = 0; i < TEST_NAMES; i++) begin
      if (test_name == test_names[i]) begin
        test_id = i + 1;
      end
    end
    if (test_id == 0) begin
      fail($sformatf("unknown test %s", test_name));
    end else if (error_count == 0) begin
      test_started = test_id;
      wait (test_finished);
    end
    finish_run();
  end

endmodule
