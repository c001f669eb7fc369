// Far-end lane transmitter: recovered lane clock, 64b/66b blocks, scrambler and marker
module tb_lane_driver (
  output logic        lane_clk,
  output logic [63:0] rx_data,
  output logic [1:0]  rx_sync
);
  timeunit 1ns;
  timeprecision 1fs;

  localparam logic [63:0] MARKER = 64'h5A96_C30F_E1D2_B44B;
  localparam logic [63:0] OTHER_CONTROL = 64'h1E00_0000_0000_0000;
  localparam int STREAM_WORDS = 768;
  localparam real HALF_NS = 1.77778;
  localparam real LAUNCH_NS = 1.6;

  logic [63:0] words [STREAM_WORDS];
  logic [57:0] scrambler;
  int          word_index;
  bit          junk_enable;

  // clock control
  bit          started;
  real         start_ns;
  real         stretch_ns;
  int          drift_left;
  real         drift_step_ns;

  // block requests
  bit          marker_pending;
  real         marker_due_ns;
  bit          marker_now;
  int          bad_left;
  int          control_left;
  real         marker_launch_ns;
  longint      block_count;

  // header runs: valid headers, then invalid ones, for each queued run
  int          run_valid [8];
  int          run_invalid [8];
  int          runs_queued;
  int          run_index;
  int          valid_left;
  int          invalid_left;
  bit          runs_active;
  longint      run_blocks;

  initial begin
    lane_clk = 1'b0;
    rx_data = 64'h0;
    rx_sync = 2'b01;
    scrambler = 58'h0;
    word_index = 0;
    junk_enable = 1'b0;
    started = 1'b0;
    start_ns = 0.0;
    stretch_ns = 0.0;
    drift_left = 0;
    drift_step_ns = 0.0;
    marker_pending = 1'b0;
    marker_due_ns = 0.0;
    marker_now = 1'b0;
    bad_left = 0;
    control_left = 0;
    marker_launch_ns = 0.0;
    block_count = 0;
    runs_queued = 0;
    run_index = 0;
    valid_left = 0;
    invalid_left = 0;
    runs_active = 1'b0;
    run_blocks = 0;
    for (int i = 0; i < STREAM_WORDS; i++) begin
      words[i] = 64'h0;
    end
  end

  // setup
  task automatic start(input real phase_ns, input logic [57:0] seed, input bit junk);
    start_ns = phase_ns;
    scrambler = seed;
    junk_enable = junk;
    started = 1'b1;
  endtask

  task automatic set_word(input int index, input logic [63:0] value);
    words[index] = value;
  endtask

  // one-off phase step on the next low phase
  task automatic shift_phase(input real delta_ns);
    stretch_ns = stretch_ns + delta_ns;
  endtask

  // slow drift: every lane cycle is longer by step_ns for the next cycles
  task automatic drift(input real step_ns, input int cycles);
    drift_step_ns = step_ns;
    drift_left = cycles;
  endtask

  // marker on the first block launched at or after due_ns
  task automatic schedule_marker(input real due_ns);
    marker_due_ns = due_ns;
    marker_pending = 1'b1;
  endtask

  task automatic send_marker_now();
    marker_now = 1'b1;
  endtask

  task automatic send_bad_headers(input int count);
    bad_left = count;
  endtask

  task automatic send_control_block();
    control_left = 1;
  endtask

  task automatic queue_header_run(input int valid_blocks, input int invalid_blocks);
    run_valid[runs_queued] = valid_blocks;
    run_invalid[runs_queued] = invalid_blocks;
    runs_queued = runs_queued + 1;
  endtask

  task automatic start_header_runs();
    valid_left = run_valid[0];
    invalid_left = run_invalid[0];
    run_index = 1;
    run_blocks = 0;
    runs_active = 1'b1;
  endtask

  function automatic bit marker_busy();
    return marker_pending || marker_now;
  endfunction

  function automatic bit errors_busy();
    return (bad_left > 0) || (control_left > 0) || runs_active;
  endfunction

  // lane clock
  initial begin
    wait (started);
    #(start_ns);
    forever begin
      real low_ns;
      lane_clk = 1'b1;
      #(HALF_NS);
      lane_clk = 1'b0;
      low_ns = HALF_NS + stretch_ns;
      stretch_ns = 0.0;
      if (drift_left > 0) begin
        low_ns = low_ns + drift_step_ns;
        drift_left = drift_left - 1;
      end
      #(low_ns);
    end
  end

  // x^58 + x^39 + 1, bit 0 first
  function automatic logic [63:0] scramble(input logic [63:0] plain);
    logic [63:0] coded;
    for (int i = 0; i < 64; i++) begin
      coded[i] = plain[i] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], coded[i]};
    end
    return coded;
  endfunction

  // sign-extension bits carry noise that receivers must ignore
  function automatic logic [63:0] add_junk(input logic [63:0] word);
    logic [15:0] noise;
    logic [63:0] out;
    noise = 16'($urandom);
    out = word;
    out[15:12] = noise[3:0];
    out[31:28] = noise[7:4];
    out[47:44] = noise[11:8];
    out[63:60] = noise[15:12];
    return out;
  endfunction

  // blocks, launched 1.6 ns after each rising edge as the port budget has it
  always @(posedge lane_clk) begin
    real launch_ns;
    logic [63:0] payload;
    launch_ns = $realtime;
    #(LAUNCH_NS);
    block_count = block_count + 1;
    if (bad_left > 0) begin
      rx_sync = bad_left[0] ? 2'b00 : 2'b11;
      rx_data = {$urandom, $urandom};
      bad_left = bad_left - 1;
    end else if (runs_active && valid_left == 0 && invalid_left > 0) begin
      rx_sync = invalid_left[0] ? 2'b11 : 2'b00;
      rx_data = {$urandom, $urandom};
      invalid_left = invalid_left - 1;
      run_blocks = run_blocks + 1;
    end else if (control_left > 0) begin
      rx_sync = 2'b10;
      rx_data = OTHER_CONTROL;
      control_left = control_left - 1;
    end else if (marker_now || (marker_pending && launch_ns >= marker_due_ns)) begin
      rx_sync = 2'b10;
      rx_data = MARKER;
      marker_now = 1'b0;
      marker_pending = 1'b0;
      marker_launch_ns = launch_ns;
      word_index = 0;
    end else begin
      payload = words[word_index];
      if (junk_enable) begin
        payload = add_junk(payload);
      end
      rx_sync = 2'b01;
      rx_data = scramble(payload);
      word_index = (word_index + 1) % STREAM_WORDS;
      if (runs_active && valid_left > 0) begin
        valid_left = valid_left - 1;
        run_blocks = run_blocks + 1;
      end
    end

    // next run once this one is sent
    if (runs_active && valid_left == 0 && invalid_left == 0) begin
      if (run_index < runs_queued) begin
        valid_left = run_valid[run_index];
        invalid_left = run_invalid[run_index];
        run_index = run_index + 1;
      end else begin
        runs_active = 1'b0;
        runs_queued = 0;
      end
    end
  end

endmodule
