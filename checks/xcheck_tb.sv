// Four-state reset check of degu_chn (Icarus, with checks/gate_hold.c): no control output is X or Z once reset has acted
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF_NS = 0.444445;
  localparam real LANE_HALF_NS = 1.77778;
  localparam real HCLK_HALF_NS = 1.0;
  localparam real RESET_NS = 40.0;
  localparam real CHECK_FROM_NS = 30.0;
  localparam real RUN_NS = 3000.0;

  logic        core_clk = 1'b1;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_clk = 4'b1111;
  logic [3:0]  lane_rst_n = 4'b0000;
  logic [63:0] lane_data [4];
  logic [1:0]  lane_sync [4];
  logic        hclk = 1'b1;
  logic        hresetn = 1'b0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [18:0] scan_out;

  degu_chn dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane_clk[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_rx_data(lane_data[0]),
    .lane0_rx_sync(lane_sync[0]),
    .lane1_clk    (lane_clk[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_rx_data(lane_data[1]),
    .lane1_rx_sync(lane_sync[1]),
    .lane2_clk    (lane_clk[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_rx_data(lane_data[2]),
    .lane2_rx_sync(lane_sync[2]),
    .lane3_clk    (lane_clk[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_rx_data(lane_data[3]),
    .lane3_rx_sync(lane_sync[3]),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (1'b0),
    .hwrite       (1'b0),
    .hready       (1'b1),
    .haddr        (32'h0),
    .htrans       (2'b00),
    .hsize        (3'b010),
    .hburst       (3'b000),
    .hprot        (4'b0011),
    .hwdata       (32'h0),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .align_strobe (1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (19'h0),
    .scan_out     (scan_out)
  );

  // every clock gate starts closed
  initial begin
    $gate_hold_start;
  end

  // clocks, each lane at its own phase
  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(HCLK_HALF_NS) hclk = !hclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      #(0.61 * lane);
      forever #(LANE_HALF_NS) lane_clk[lane] = !lane_clk[lane];
    end

    // data blocks with random payloads, so every lane locks
    initial begin
      lane_data[lane] = '0;
      lane_sync[lane] = 2'b01;
      forever begin
        @(negedge lane_clk[lane]);
        lane_data[lane] = {$urandom, $urandom};
      end
    end
  end

  // resets
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
  end

  // control outputs, top and partitions
  localparam int TOP_BITS = 31;
  localparam int PART_BITS = 9;
  localparam int BITS = TOP_BITS + 4 * PART_BITS;

  wire [BITS-1:0] controls = {
    hreadyout, hresp, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out,
    dut.u_part0.out_valid, dut.u_part0.tap_valid, dut.u_part0.aligned, dut.u_part0.realign_ack,
    dut.u_part0.lane_fault, dut.u_part0.link_up, dut.u_part0.eq_bank_active, dut.u_part0.release_seen,
    dut.u_part0.arrival_valid,
    dut.u_part1.out_valid, dut.u_part1.tap_valid, dut.u_part1.aligned, dut.u_part1.realign_ack,
    dut.u_part1.lane_fault, dut.u_part1.link_up, dut.u_part1.eq_bank_active, dut.u_part1.release_seen,
    dut.u_part1.arrival_valid,
    dut.u_part2.out_valid, dut.u_part2.tap_valid, dut.u_part2.aligned, dut.u_part2.realign_ack,
    dut.u_part2.lane_fault, dut.u_part2.link_up, dut.u_part2.eq_bank_active, dut.u_part2.release_seen,
    dut.u_part2.arrival_valid,
    dut.u_part3.out_valid, dut.u_part3.tap_valid, dut.u_part3.aligned, dut.u_part3.realign_ack,
    dut.u_part3.lane_fault, dut.u_part3.link_up, dut.u_part3.eq_bank_active, dut.u_part3.release_seen,
    dut.u_part3.arrival_valid
  };

  string names [BITS];
  string part_names [PART_BITS] = '{"out_valid", "tap_valid", "aligned", "realign_ack", "lane_fault", "link_up",
                                    "eq_bank_active", "release_seen", "arrival_valid"};
  int unknown [BITS];
  realtime first_unknown [BITS];
  int samples = 0;

  initial begin
    names[0] = "hreadyout";
    names[1] = "hresp";
    names[2] = "m_axis_tvalid";
    names[3] = "m_axis_tlast";
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      names[4 + bit_index] = $sformatf("m_axis_tuser[%0d]", 7 - bit_index);
    end
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      names[12 + bit_index] = $sformatf("scan_out[%0d]", 18 - bit_index);
    end
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < PART_BITS; index++) begin
        names[TOP_BITS + PART_BITS * part + index] = $sformatf("u_part%0d.%s", part, part_names[index]);
      end
    end
  end

  // sampled between edges of the core clock and of hclk
  initial begin
    logic [BITS-1:0] value;
    int bad_bits;
    string verdict;

    #(CHECK_FROM_NS);
    while ($realtime < RUN_NS) begin
      @(negedge core_clk or negedge hclk);
      value = controls;
      samples++;
      for (int index = 0; index < BITS; index++) begin
        // a variable select inside $isunknown always reads as unknown in Icarus
        if (value[BITS - 1 - index] !== 1'b0 && value[BITS - 1 - index] !== 1'b1) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end

    bad_bits = 0;
    for (int index = 0; index < BITS; index++) begin
      if (unknown[index] != 0) begin
        bad_bits++;
        $display("  %s: X or Z in %0d of %0d samples, first at %0.3f ns", names[index], unknown[index], samples,
                 first_unknown[index]);
      end
    end

    if ($gate_hold_count(0) == 0) begin
      $display("FAIL xcheck: no ICGx1_ASAP7_75t_R instance found to start closed");
      $fatal(1);
    end
    if (bad_bits != 0 || $gate_hold_count(1) != 0) begin
      verdict = "FAIL xcheck:";
      if (bad_bits != 0) begin
        verdict = $sformatf("%s %0d of %0d control bits unknown after reset (%0.0f to %0.0f ns)", verdict, bad_bits,
                            BITS, CHECK_FROM_NS, RUN_NS);
      end
      if ($gate_hold_count(1) != 0) begin
        verdict = $sformatf("%s%s %0d of %0d clock gates never saw a known enable", verdict, bad_bits != 0 ? "," : "",
                            $gate_hold_count(1), $gate_hold_count(0));
      end
      $display("%s", verdict);
      $fatal(1);
    end
    $display("PASS xcheck: %0d control bits known in %0d samples from %0.0f to %0.0f ns, %0d clock gates started closed",
             BITS, samples, CHECK_FROM_NS, RUN_NS, $gate_hold_count(0));
    $finish;
  end

endmodule
