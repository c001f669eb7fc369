// ahb_regs and core_regs as joined in degu_chn, with free clocks and resets, a free AHB-Lite master
// and small models of the units behind core_regs
//
// Every step of the global clock is an instant at which hclk, core_clk, both or neither rise, and
// the two clock inputs are 1 in the steps in which they rise. The proof script turns every flop
// into a global-clock flop that loads in those steps. It is read with read_verilog -formal for
// $global_clock and the free values, and the script drives the nets of the two modules that it
// watches. The defines CHECK_ERROR, CHECK_OKAY, CHECK_ONCE and CHECK_HANG select groups of
// properties, HOLD_HRESETN keeps hresetn high after the start, and CASE_LOW and CASE_B narrow the
// tracked transfer for the cases of release 1.0.
module register_port (
  input         hclk,
  input         core_clk,
  input         hresetn_next,
  input         rst_n_next,
  input         next_trans,
  input         next_write,
  input  [2:0]  next_select,
  input  [4:0]  next_data,
  input         pick,
  input         grant_choice,
  input         swap_choice,
  input         settle_choice,
  input         cap_rd_err,
  input  [4:0]  fir_low,
  input  [4:0]  fir_high,
  input  [4:0]  cap_low,
  input  [4:0]  cap_high
);

  // Every transfer ends within 33 wait states. The longest is a read in the first cycle after
  // hresetn: the withdrawn request is still taken and its acknowledge seen (5 cycles), the settle
  // count runs (8), the new request crosses while a core reset and its 7-cycle stretch hold the
  // take (10), the coefficient read waits for its grant and data (5), a second core reset answers
  // it with an error (2), and the acknowledge crosses back (3). The proof holds with 34 and fails
  // with 33.
  localparam WAIT_LIMIT = 34;

  // address choices
  localparam SELECT_RELEASE = 3'd0;
  localparam SELECT_CMD = 3'd1;
  localparam SELECT_FIR_LOW = 3'd2;
  localparam SELECT_FIR_HIGH = 3'd3;
  localparam SELECT_CAP = 3'd4;
  localparam SELECT_HSTATUS = 3'd5;
  localparam SELECT_ID = 3'd6;
  localparam SELECT_UNMAPPED = 3'd7;

  // nets of ahb_regs and core_regs, connected by the script
  wire       accept_core;
  wire       launch_ok;
  wire       abort;
  wire [1:0] ahb_state;
  wire       take;
  wire       hstatus_core_reset;

  // Every hclk period holds a core_clk rising edge, one at the same instant as the hclk edge
  // included. The settle count of ahb_regs after hresetn relies on it.
  reg core_seen = 1'b0;

  always @($global_clock) begin
    if (hclk) begin
      core_seen <= 1'b0;
    end else if (core_clk) begin
      core_seen <= 1'b1;
    end
  end

  always @* begin
    if (hclk) begin
      assume (core_seen || core_clk);
    end
  end

  // resets, both asserted at the start
  reg hresetn = 1'b0;
  reg rst_n = 1'b0;

  always @(posedge hclk) begin
    hresetn <= hresetn_next;
  end

`ifdef HOLD_HRESETN
  reg hresetn_done = 1'b0;

  always @(posedge hclk) begin
    if (hresetn) begin
      hresetn_done <= 1'b1;
    end
  end

  always @* begin
    if (hresetn_done) begin
      assume (hresetn_next);
    end
  end
`endif

  always @(posedge core_clk) begin
    rst_n <= rst_n_next;
  end

  // AHB-Lite master
  reg        ahb_trans = 1'b0;
  reg        ahb_write = 1'b0;
  reg [2:0]  ahb_select = 3'd0;
  reg [31:0] haddr;
  reg [31:0] hwdata = 32'd0;
  wire       hreadyout;
  wire       hresp;
  wire [31:0] hrdata;

  always @* begin
    case (ahb_select)
      SELECT_RELEASE: haddr = 32'h0000_010C;
      SELECT_CMD: haddr = 32'h0000_0104;
      SELECT_FIR_LOW: haddr = 32'h0000_1000;
      SELECT_FIR_HIGH: haddr = 32'h0000_1004;
      SELECT_CAP: haddr = 32'h0000_4004;
      SELECT_HSTATUS: haddr = 32'h0000_0008;
      SELECT_ID: haddr = 32'h0000_0000;
      default: haddr = 32'h0000_0200;
    endcase
  end

  // One tracked transfer, chosen at its address phase, writes a value that no other write uses.
  // Data bits 31:5 are 0 in every write and read. The command bits are 4:0, and no other control
  // decision looks at data. A tracked value above 1 stays apart from the other writes also after
  // the ALIGN_RELEASE limits (0 becomes 1), and from its reset value 64.
  (* anyconst *) wire [4:0] tracked_low;
  wire [31:0] tracked_value = {27'd0, tracked_low};
  wire [63:0] fir_rdata = {27'd0, fir_high, 27'd0, fir_low};
  wire [63:0] cap_rd_data = {27'd0, cap_high, 27'd0, cap_low};

  always @* begin
    assume (tracked_low > 5'd1);
    assume (next_data != tracked_low);
  end

  reg       tracked_taken = 1'b0;
  reg       tracked_write = 1'b0;
  reg [2:0] tracked_select = 3'd0;
  reg       data_phase = 1'b0;
  reg       data_tracked = 1'b0;

  wire accepting = hresetn && hreadyout && ahb_trans;
  wire choose = accepting && pick && !tracked_taken;

  // An address phase is held through wait states, except that an IDLE may become a transfer
  // and a transfer may be cancelled in the first ERROR cycle. The master drives IDLE while
  // hresetn is asserted, as AHB-Lite requires.
  always @(posedge hclk) begin
    if (!hresetn_next) begin
      ahb_trans <= 1'b0;
    end else if (!hresetn || hreadyout || !ahb_trans) begin
      ahb_trans <= next_trans;
      ahb_write <= next_write;
      ahb_select <= next_select;
    end else if (hresp) begin
      ahb_trans <= next_trans;
    end
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_tracked <= 1'b0;
    end else if (hreadyout) begin
      data_phase <= ahb_trans;
      data_tracked <= choose;
      if (ahb_trans) begin
        hwdata <= choose ? tracked_value : {27'd0, next_data};
      end
    end
    if (choose) begin
      tracked_taken <= 1'b1;
      tracked_write <= ahb_write;
      tracked_select <= ahb_select;
    end
  end

  // the two modules
  wire        core_req;
  wire [12:0] core_addr;
  wire        core_write;
  wire [31:0] core_wdata;
  wire        core_ack;
  wire [31:0] core_rdata;
  wire        core_err;
  wire        core_in_reset;

  ahb_regs u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (1'b0),
    .hsel         (1'b1),
    .hwrite       (ahb_write),
    .hready       (hreadyout),
    .haddr        (haddr),
    .htrans       ({ahb_trans, 1'b0}),
    .hsize        (3'b010),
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

  wire [9:0]  align_release;
  wire        arm;
  wire        eq_swap;
  wire        eq_settled;
  wire        fir_req;
  wire        fir_write;
  wire [63:0] fir_wdata;
  wire        fir_grant;
  wire        fir_rvalid;
  wire        fir_swap_req;
  wire        fir_swap_done;
  wire        cap_trig0;
  wire        cap_trig1;
  wire        cap_rd_start;
  wire        cap_rd_done;

  core_regs u_core (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .req          (core_req),
    .req_addr     (core_addr),
    .req_write    (core_write),
    .req_wdata    (core_wdata),
    .ack          (core_ack),
    .rdata        (core_rdata),
    .err          (core_err),
    .in_reset     (core_in_reset),
    .ctrl_window  (),
    .align_release(align_release),
    .cap0_part    (),
    .cap0_auto    (),
    .cap1_mode    (),
    .cap1_auto    (),
    .cap1_channel (),
    .arm          (arm),
    .eq_swap      (eq_swap),
    .eq_settled   (eq_settled),
    .eq_bank      (1'b0),
    .armed        (1'b0),
    .realigning   (1'b0),
    .lanes_aligned(1'b0),
    .window_active(1'b0),
    .dp_run       (1'b0),
    .link_up      (4'd0),
    .lane_fault   (4'd0),
    .align_late   (4'd0),
    .arrival_valid(4'd0),
    .arrival      (40'd0),
    .fir_req      (fir_req),
    .fir_write    (fir_write),
    .fir_addr     (),
    .fir_wdata    (fir_wdata),
    .fir_grant    (fir_grant),
    .fir_rvalid   (fir_rvalid),
    .fir_rdata    (fir_rdata),
    .fir_swap_req (fir_swap_req),
    .fir_swap_done(fir_swap_done),
    .fir_bank     (1'b0),
    .eq_wr_en     (),
    .eq_wr_addr   (),
    .eq_wr_data   (),
    .cap_trig0    (cap_trig0),
    .cap_trig1    (cap_trig1),
    .cap_cfg_write(),
    .cap_rd_start (cap_rd_start),
    .cap_rd_buf   (),
    .cap_rd_addr  (),
    .cap_rd_done  (cap_rd_done),
    .cap_rd_err   (cap_rd_err),
    .cap_rd_data  (cap_rd_data),
    .cap_busy     (2'd0),
    .cap_done     (2'd0),
    .cap_count0   (9'd0),
    .cap_count1   (9'd0)
  );

  // Units behind core_regs. The coefficient store grants while fir_req in any cycle but never
  // twice in a row refuses, and registers its write enable with the core reset as coef_store
  // does: a word is written one edge after a grant taken while rst_n is high. Swap, settle and
  // capture read follow the same pattern.
  reg mem_we = 1'b0;
  reg read_wait = 1'b0;
  reg rvalid = 1'b0;
  reg read_done = 1'b0;
  reg eq_pending = 1'b0;
  reg grant_missed = 1'b0;
  reg swap_missed = 1'b0;
  reg settle_missed = 1'b0;

  assign fir_grant = fir_req && grant_choice;
  assign fir_rvalid = rvalid;
  assign fir_swap_done = fir_swap_req && swap_choice;
  assign eq_settled = eq_pending && settle_choice;
  assign cap_rd_done = read_done;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      mem_we <= 1'b0;
      read_wait <= 1'b0;
      rvalid <= 1'b0;
      read_done <= 1'b0;
      eq_pending <= 1'b0;
      grant_missed <= 1'b0;
      swap_missed <= 1'b0;
      settle_missed <= 1'b0;
    end else begin
      mem_we <= fir_grant && fir_write;
      read_wait <= fir_grant && !fir_write;
      rvalid <= read_wait;
      read_done <= cap_rd_start;
      eq_pending <= eq_swap || (eq_pending && !eq_settled);
      grant_missed <= fir_req && !fir_grant;
      swap_missed <= fir_swap_req && !fir_swap_done;
      settle_missed <= eq_pending && !eq_settled;
    end
  end

  always @* begin
    if (grant_missed && fir_req) begin
      assume (grant_choice);
    end
    if (swap_missed && fir_swap_req) begin
      assume (swap_choice);
    end
    if (settle_missed && eq_pending) begin
      assume (settle_choice);
    end
  end

  // the tracked transfer's response
  wire tracked_busy = data_phase && data_tracked;
  wire tracked_error_now = tracked_busy && hresp;
  wire tracked_okay_now = tracked_busy && hreadyout && !hresp;
  wire tracked_is_core = tracked_select <= SELECT_CAP;

  reg tracked_error = 1'b0;
  reg tracked_okay = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && tracked_busy && hreadyout) begin
      tracked_error <= hresp;
      tracked_okay <= !hresp;
    end
  end

  wire error_on = tracked_error || tracked_error_now;

  // A launch is the hclk edge at which core_req rises, and in 1.1 the only one at which the request
  // registers towards the core load. A read can launch in its address phase from H_IDLE, every
  // other access in its data phase.
  localparam H_IDLE = 2'd0;
  localparam H_WDATA = 2'd1;
  localparam H_LAUNCH = 2'd2;

  wire launch = hresetn && launch_ok
                && ((ahb_state == H_IDLE && accept_core && !ahb_write)
                    || ((ahb_state == H_WDATA || ahb_state == H_LAUNCH) && !abort));
  wire launch_edge = hclk && launch;
  wire launch_tracked = (ahb_state == H_IDLE) ? choose : tracked_busy;

  // Which request the core can take: bundle_tag says that the last launch was the tracked one,
  // bundle_valid that there has been one. A request withdrawn by hresetn keeps its bundle.
  reg bundle_tag = 1'b0;
  reg bundle_valid = 1'b0;

  always @(posedge hclk) begin
    if (launch) begin
      bundle_tag <= launch_tracked;
      bundle_valid <= 1'b1;
    end
  end

  // A take must find the request registers unchanged since the core edge before it, as the
  // synchronized request guarantees for a new request. A late take of a withdrawn request relies
  // on the settle count instead.
  reg launch_in_period = 1'b0;

  always @($global_clock) begin
    if (core_clk) begin
      launch_in_period <= 1'b0;
    end else if (launch_edge) begin
      launch_in_period <= 1'b1;
    end
  end

  wire fields_moving = launch_in_period || launch_edge;

  // The checks above hold only if the request registers change at a launch and nowhere else.
  reg [45:0] fields_before = 46'd0;
  reg        launch_before = 1'b0;

  always @($global_clock) begin
    fields_before <= {core_addr, core_write, core_wdata};
    launch_before <= launch_edge;
  end

  wire fields_loaded = {core_addr, core_write, core_wdata} != fields_before;

  // the tracked request withdrawn by hresetn
  reg withdrawn = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn && tracked_busy) begin
      withdrawn <= 1'b1;
    end
  end

  // core side of the tracked access
  reg       core_tracked = 1'b0;
  reg [1:0] tracked_takes = 2'd0;
  reg       stray_take = 1'b0;
  reg       torn_take = 1'b0;
  reg       late_take = 1'b0;
  reg [1:0] tracked_commits = 2'd0;
  reg       low_committed = 1'b0;
  reg       effect_pending = 1'b0;
  reg       reset_met = 1'b0;

  wire command_effect = arm || eq_swap || cap_trig0 || cap_trig1 || (fir_swap_req && fir_swap_done);
  wire tracked_open = tracked_taken && !tracked_error && !tracked_okay;

  always @(posedge core_clk) begin
    if (rst_n && take) begin
      core_tracked <= bundle_tag;
      if (bundle_tag && tracked_takes != 2'd3) begin
        tracked_takes <= tracked_takes + 2'd1;
      end
      if (!bundle_valid) begin
        stray_take <= 1'b1;
      end
      if (fields_moving) begin
        torn_take <= 1'b1;
      end
      if (bundle_tag && withdrawn) begin
        late_take <= 1'b1;
      end
    end
    // the store has no reset, so a registered write enable always writes
    if (mem_we && fir_wdata[63:32] == tracked_value && tracked_commits != 2'd3) begin
      tracked_commits <= tracked_commits + 2'd1;
    end
    if (mem_we && fir_wdata[31:0] == tracked_value) begin
      low_committed <= 1'b1;
    end
    if (!rst_n) begin
      effect_pending <= 1'b0;
    end else if (core_tracked && command_effect) begin
      effect_pending <= 1'b1;
    end
    if (!rst_n && tracked_open) begin
      reset_met <= 1'b1;
    end
  end

  // read data as the core acknowledges it outside reset, seen in the step after the edge
  reg        core_edge_before = 1'b0;
  reg        core_ack_before = 1'b0;
  reg        rst_n_before = 1'b0;
  reg        read_recorded = 1'b0;
  reg [31:0] read_value = 32'd0;

  wire ack_rise = core_edge_before && core_ack && !core_ack_before;

  always @($global_clock) begin
    core_edge_before <= core_clk;
    core_ack_before <= core_ack;
    rst_n_before <= rst_n;
    if (ack_rise && rst_n_before && core_tracked) begin
      read_recorded <= 1'b1;
      read_value <= core_rdata;
    end
  end

  // wait states of the current transfer
  reg [5:0] wait_count = 6'd0;

  always @(posedge hclk) begin
    if (!hresetn || !data_phase || hreadyout) begin
      wait_count <= 6'd0;
    end else if (wait_count != 6'd63) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // the rule
  wire release_write = tracked_write && tracked_select == SELECT_RELEASE;
  wire fir_low_write = tracked_write && tracked_select == SELECT_FIR_LOW;
  wire fir_high_write = tracked_write && tracked_select == SELECT_FIR_HIGH;
  wire command_write = tracked_write && tracked_select == SELECT_CMD;
  wire core_read = !tracked_write && tracked_is_core;

  always @* begin
`ifdef CHECK_ERROR
    // ERROR: no effect from the response on, and a low half that is never committed
    if (error_on && release_write) begin
      assert (align_release != tracked_value[9:0]);
    end
    assert (!(error_on && tracked_commits != 2'd0));
    assert (!(error_on && effect_pending));
    assert (!(error_on && fir_low_write && low_committed));
`endif

`ifdef CHECK_OKAY
    // OKAY: executed exactly once unless a core reset met the access
    if (tracked_okay_now && tracked_is_core && !reset_met) begin
      assert (tracked_takes == 2'd1);
    end
    if (tracked_okay_now && fir_high_write && !reset_met) begin
      assert (tracked_commits == 2'd1);
    end
    if (tracked_okay_now && release_write && !reset_met) begin
      assert (align_release == tracked_value[9:0]);
    end
    if (tracked_okay_now && core_read) begin
      assert (read_recorded && hrdata == read_value);
    end
`endif

`ifdef CHECK_ONCE
    // never twice, never a request that was not launched, never torn
    assert (tracked_takes <= 2'd1);
    assert (tracked_commits <= 2'd1);
    assert (!stray_take);
    assert (!torn_take);
    assert (!fields_loaded || launch_before);
`endif

`ifdef CHECK_HANG
    // the bus never hangs
    assert (wait_count < WAIT_LIMIT);
`endif
  end

  // reachability: a core reset meets the tracked access in each phase
  reg met_launch = 1'b0;
  reg met_request = 1'b0;
  reg met_execute = 1'b0;
  reg met_acknowledge = 1'b0;
  reg error_in_reset = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n && tracked_busy && tracked_is_core) begin
      if (!core_req && tracked_takes == 2'd0) begin
        met_launch <= 1'b1;
      end
      if (core_req && tracked_takes == 2'd0) begin
        met_request <= 1'b1;
      end
      if (tracked_takes != 2'd0 && !core_ack) begin
        met_execute <= 1'b1;
      end
      if (tracked_takes != 2'd0 && core_ack) begin
        met_acknowledge <= 1'b1;
      end
    end
  end

  always @($global_clock) begin
    if (ack_rise && !rst_n_before && core_err && tracked_busy) begin
      error_in_reset <= 1'b1;
    end
  end

  wire tracked_end = tracked_busy && hreadyout;

  always @* begin
    cover (tracked_end && met_launch);
    cover (tracked_end && met_request);
    cover (tracked_end && met_execute);
    cover (tracked_end && met_acknowledge);
    cover (tracked_end && met_acknowledge && !hresp && fir_high_write);
    cover (tracked_okay_now && tracked_is_core && hstatus_core_reset);
    cover (tracked_end && hresp && error_in_reset);
    cover (late_take);
    cover (tracked_end && hresp && fir_low_write && tracked_takes != 2'd0);
  end

`ifdef CASE_LOW
  // the staged low half alone: the tracked transfer is a FIR_COEF low write
  always @* begin
    if (choose) begin
      assume (ahb_write && ahb_select == SELECT_FIR_LOW);
    end
  end
`endif

`ifdef CASE_B
  // Case B of release 1.0 alone: the tracked transfer is the first core-side access and a FIR_COEF
  // high write, and no core reset acts or is seen by hclk from its address phase until the core
  // takes it. Without the first condition an abandoned earlier access can answer it.
  reg before_take = 1'b0;

  always @($global_clock) begin
    if (hclk && choose) begin
      before_take <= 1'b1;
    end else if (core_clk && rst_n && take && bundle_tag) begin
      before_take <= 1'b0;
    end
  end

  always @* begin
    if (hclk && accept_core && !tracked_taken) begin
      assume (choose);
    end
    if (choose) begin
      assume (ahb_write && ahb_select == SELECT_FIR_HIGH);
    end
    if (choose || before_take) begin
      assume (rst_n && !core_in_reset && !hstatus_core_reset);
    end
  end
`endif

endmodule
