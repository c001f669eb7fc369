// Channel partition: lane receiver, elastic buffer and the channelizer datapath of one feedline
//
// Every core-domain input is registered at the east edge. The read side pops one lane word
// every 4 core cycles after the release, and we delay its two samples so that sample n reaches
// the filter in the cycle where the coefficient word of its branch leaves the input register.
// The datapath runs on a gated clock whose enable is dp_run, a drain counter and the core reset.
module chn_part (
  input  logic        core_clk,
  input  logic        lane_clk,
  input  logic        core_rst_n,
  input  logic        lane_rst_n,

  // lane
  input  logic [63:0] lane_data,
  input  logic [1:0]  lane_sync,

  // alignment and broadcast
  input  logic [9:0]  align_count,
  input  logic [9:0]  align_release,
  input  logic        realign_req,
  input  logic        dp_run,
  input  logic [63:0] coef_word,
  input  logic        coef_valid,
  input  logic        coef_first,
  input  logic        coef_keep,

  // equalizer coefficients
  input  logic        eq_wr_en,
  input  logic [6:0]  eq_wr_addr,
  input  logic [63:0] eq_wr_data,
  input  logic        eq_bank,

  // channel output
  output logic        out_valid,
  output logic        out_last,
  output logic [5:0]  out_channel,
  output logic [31:0] out_data,

  // popped words and status
  output logic        tap_valid,
  output logic [63:0] tap_word,
  output logic        link_up,
  output logic        lane_fault,
  output logic        realign_ack,
  output logic        arrival_valid,
  output logic [9:0]  arrival,
  output logic        aligned,
  output logic        release_seen,
  output logic        eq_bank_active,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Unit latencies, as each unit states them. A kept sample of branch 63 leaves the filter and
  // the FFT as position 63, which completes its frame in the reorder buffer. Channel 0 then
  // follows once the equalizer has x[1], channel 63 another 63 slots later, and the output
  // register adds one cycle. The gate must stay open until out_valid has returned to 0.
  localparam int FIR_LATENCY = 5;
  localparam int FFT_LATENCY = 142;
  localparam int REORDER_LATENCY = 3;
  localparam int EQ_LATENCY = 7;
  localparam int DRAIN_CYCLES = FIR_LATENCY + FFT_LATENCY + REORDER_LATENCY + 2 + EQ_LATENCY + 2 * 63 + 1;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  // resets
  logic lane_side_rst_n;
  logic read_side_rst_n;
  logic core_side_rst_n;

  // east-edge input registers
  logic [9:0]  align_count_q;
  logic [9:0]  align_release_q;
  logic        realign_req_q;
  logic [63:0] coef_word_q;
  logic        coef_valid_q;
  logic        coef_first_q;
  logic        coef_keep_q;
  logic        eq_wr_en_q;
  logic [6:0]  eq_wr_addr_q;
  logic [63:0] eq_wr_data_q;
  logic        eq_bank_q;

  // lane side
  logic        write_en;
  logic        write_tag;
  logic [47:0] write_data;
  logic        write_clear;
  logic        lane_lock;
  logic        lane_side_fault;
  logic        lane_side_ack;

  // read side
  logic        read_valid;
  logic [47:0] read_word;
  logic        buffer_link_up;
  logic        buffer_fault;
  logic        buffer_ack;
  logic        buffer_arrival_valid;
  logic [9:0]  buffer_arrival;
  logic        buffer_aligned;
  logic        buffer_release_seen;

  // sample alignment
  logic [7:2]  pop_age;
  logic        tap_clk;
  logic [47:0] tap_value;
  logic        sample_clk;
  logic [23:0] sample;
  logic        sample_valid;

  // datapath gate
  logic                  dp_gate_en;
  logic                  dp_clk;
  logic [DRAIN_BITS-1:0] drain_count;
  logic [DRAIN_BITS-1:0] drain_next;

  // stream between units
  logic        fir_in_valid;
  logic        fir_out_valid;
  logic        fir_out_first;
  logic        fir_out_keep;
  logic [21:0] fir_out_i;
  logic [21:0] fir_out_q;
  logic        fft_out_valid;
  logic        fft_out_first;
  logic        fft_out_keep;
  logic [27:0] fft_out_i;
  logic [27:0] fft_out_q;
  logic        word_valid;
  logic        word_wrap;
  logic [5:0]  word_index;
  logic        word_keep;
  logic [27:0] word_i;
  logic [27:0] word_q;
  logic        eq_out_valid;
  logic        eq_out_last;
  logic        eq_out_keep;
  logic [5:0]  eq_out_channel;
  logic [15:0] eq_out_i;
  logic [15:0] eq_out_q;
  logic        eq_bank_now;

  // reset synchronizers
  reset_sync u_lane_reset (
    .clk        (lane_clk),
    .async_rst_n(lane_rst_n & core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (lane_side_rst_n)
  );

  reset_sync u_read_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n & lane_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (read_side_rst_n)
  );

  reset_sync u_core_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_side_rst_n)
  );

  // input registers
  always_ff @(posedge core_clk) begin
    align_count_q <= align_count;
    align_release_q <= align_release;
    coef_word_q <= coef_word;
    coef_first_q <= coef_first;
    coef_keep_q <= coef_keep;
    eq_wr_addr_q <= eq_wr_addr;
    eq_wr_data_q <= eq_wr_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      realign_req_q <= 1'b0;
      coef_valid_q <= 1'b0;
      eq_wr_en_q <= 1'b0;
      eq_bank_q <= 1'b0;
    end else begin
      realign_req_q <= realign_req;
      coef_valid_q <= coef_valid;
      eq_wr_en_q <= eq_wr_en;
      eq_bank_q <= eq_bank;
    end
  end

  // lane receiver and elastic buffer
  lane_rx u_lane_rx (
    .lane_clk   (lane_clk),
    .rst_n      (lane_side_rst_n),
    .test_mode  (test_mode),
    .lane_data  (lane_data),
    .lane_sync  (lane_sync),
    .realign_req(realign_req_q),
    .write_en   (write_en),
    .write_tag  (write_tag),
    .write_data (write_data),
    .write_clear(write_clear),
    .block_lock (lane_lock),
    .lane_fault (lane_side_fault),
    .realign_ack(lane_side_ack)
  );

  elastic_buf u_elastic_buf (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_side_rst_n),
    .write_en      (write_en),
    .write_tag     (write_tag),
    .write_data    (write_data),
    .write_clear   (write_clear),
    .lane_lock     (lane_lock),
    .lane_fault    (lane_side_fault),
    .lane_ack      (lane_side_ack),
    .core_clk      (core_clk),
    .read_rst_n    (read_side_rst_n),
    .test_mode     (test_mode),
    .align_count   (align_count_q),
    .align_release (align_release_q),
    .realign_req   (realign_req_q),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .link_up       (buffer_link_up),
    .fault_status  (buffer_fault),
    .realign_ack   (buffer_ack),
    .arrival_valid (buffer_arrival_valid),
    .arrival       (buffer_arrival),
    .aligned_status(buffer_aligned),
    .release_seen  (buffer_release_seen)
  );

  // Sample alignment. A word popped in cycle P is in read_word from P+1, in the tap register
  // from P+4, and its samples enter the filter in P+6 and P+8, which puts the first sample
  // 12 cycles after the release compare, as the coefficient broadcast expects.
  always_ff @(posedge core_clk) begin
    if (!read_side_rst_n) begin
      pop_age <= '0;
      sample_valid <= 1'b0;
    end else begin
      pop_age <= {pop_age[6:2], read_valid};
      sample_valid <= pop_age[5] || pop_age[7];
    end
  end

  clock_gate u_tap_gate (
    .clk      (core_clk),
    .enable   (pop_age[3] || !read_side_rst_n),
    .test_en  (test_mode),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_value <= read_word;
  end

  clock_gate u_sample_gate (
    .clk      (core_clk),
    .enable   (pop_age[5] || pop_age[7] || !read_side_rst_n),
    .test_en  (test_mode),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (pop_age[7]) begin
      sample <= tap_value[47:24];
    end else begin
      sample <= tap_value[23:0];
    end
  end

  assign fir_in_valid = sample_valid && coef_valid_q;

  // Datapath gate. dp_run is taken straight into the enable flop rather than through a
  // separate input register: the first sample of an opening frame reaches the filter one
  // cycle after dp_run is at the pins, and the gate must already pass that edge.
  assign drain_next = (fir_in_valid && coef_keep_q) ? DRAIN_BITS'(DRAIN_CYCLES) :
                      (drain_count != '0) ? drain_count - 1'b1 : '0;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_next;
    end
  end

  always_ff @(posedge core_clk) begin
    dp_gate_en <= dp_run || (drain_next != '0) || !core_side_rst_n;
  end

  clock_gate u_dp_gate (
    .clk      (core_clk),
    .enable   (dp_gate_en),
    .test_en  (test_mode),
    .gated_clk(dp_clk)
  );

  // channelizer
  pfb_fir u_fir (
    .clk      (dp_clk),
    .mem_clk  (core_clk),
    .mem_en   (dp_gate_en),
    .test_mode(test_mode),
    .rst_n    (core_side_rst_n),
    .in_valid (fir_in_valid),
    .in_first (coef_first_q),
    .in_keep  (coef_keep_q),
    .in_i     (sample[11:0]),
    .in_q     (sample[23:12]),
    .coef_word(coef_word_q),
    .out_valid(fir_out_valid),
    .out_first(fir_out_first),
    .out_keep (fir_out_keep),
    .out_i    (fir_out_i),
    .out_q    (fir_out_q)
  );

  fft64 u_fft (
    .clk      (dp_clk),
    .mem_clk  (core_clk),
    .mem_en   (dp_gate_en),
    .test_mode(test_mode),
    .rst_n    (core_side_rst_n),
    .in_valid (fir_out_valid),
    .in_first (fir_out_first),
    .in_keep  (fir_out_keep),
    .in_i     (fir_out_i),
    .in_q     (fir_out_q),
    .out_valid(fft_out_valid),
    .out_first(fft_out_first),
    .out_keep (fft_out_keep),
    .out_i    (fft_out_i),
    .out_q    (fft_out_q)
  );

  frame_reorder u_reorder (
    .clk       (dp_clk),
    .mem_clk   (core_clk),
    .mem_en    (dp_gate_en),
    .test_mode (test_mode),
    .rst_n     (core_side_rst_n),
    .in_valid  (fft_out_valid),
    .in_first  (fft_out_first),
    .in_keep   (fft_out_keep),
    .in_i      (fft_out_i),
    .in_q      (fft_out_q),
    .word_valid(word_valid),
    .word_wrap (word_wrap),
    .word_index(word_index),
    .word_keep (word_keep),
    .word_i    (word_i),
    .word_q    (word_q)
  );

  leak_eq u_eq (
    .clk           (dp_clk),
    .mem_clk       (core_clk),
    .mem_en        (dp_gate_en),
    .test_mode     (test_mode),
    .rst_n         (core_side_rst_n),
    .word_valid    (word_valid),
    .word_wrap     (word_wrap),
    .word_index    (word_index),
    .word_keep     (word_keep),
    .word_i        (word_i),
    .word_q        (word_q),
    .eq_wr_en      (eq_wr_en_q),
    .eq_wr_addr    (eq_wr_addr_q),
    .eq_wr_data    (eq_wr_data_q),
    .eq_bank       (eq_bank_q),
    .eq_bank_active(eq_bank_now),
    .out_valid     (eq_out_valid),
    .out_last      (eq_out_last),
    .out_keep      (eq_out_keep),
    .out_channel   (eq_out_channel),
    .out_i         (eq_out_i),
    .out_q         (eq_out_q)
  );

  // output stage
  always_ff @(posedge dp_clk) begin
    if (!core_side_rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= eq_out_valid && eq_out_keep;
      out_last <= eq_out_valid && eq_out_keep && eq_out_last;
    end
  end

  always_ff @(posedge dp_clk) begin
    out_channel <= eq_out_channel;
    out_data <= {eq_out_q, eq_out_i};
  end

  // status and tap outputs
  always_ff @(posedge core_clk) begin
    link_up <= buffer_link_up;
    lane_fault <= buffer_fault;
    realign_ack <= buffer_ack;
    arrival_valid <= buffer_arrival_valid;
    arrival <= buffer_arrival;
    aligned <= buffer_aligned;
    release_seen <= buffer_release_seen;
    eq_bank_active <= eq_bank_now;
  end

  assign tap_valid = pop_age[4];
  assign tap_word = {{4{tap_value[47]}}, tap_value[47:36], {4{tap_value[35]}}, tap_value[35:24],
                     {4{tap_value[23]}}, tap_value[23:12], {4{tap_value[11]}}, tap_value[11:0]};

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
