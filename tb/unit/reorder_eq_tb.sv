// Unit testbench for frame_reorder feeding leak_eq, against vectors from model/gen_dsp_unit.py
`timescale 1ns / 1ps

module reorder_eq_tb;

  localparam int DEPTH = 2048;
  localparam int DRAIN = 200;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         gate_open = 1'b1;
  logic         dp_clk;

  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_keep = 1'b0;
  logic [27:0]  in_i = '0;
  logic [27:0]  in_q = '0;
  logic         eq_wr_en = 1'b0;
  logic [6:0]   eq_wr_addr = '0;
  logic [63:0]  eq_wr_data = '0;
  logic         eq_bank = 1'b0;
  logic         eq_bank_active;

  logic         word_valid;
  logic         word_wrap;
  logic [5:0]   word_index;
  logic         word_keep;
  logic [27:0]  word_i;
  logic [27:0]  word_q;

  logic         out_valid;
  logic         out_last;
  logic         out_keep;
  logic [5:0]   out_channel;
  logic [15:0]  out_i;
  logic [15:0]  out_q;

  logic [139:0] stimulus [DEPTH];
  logic [71:0]  init_writes [DEPTH];
  logic [63:0]  expected [DEPTH];
  int           frame_end [256];

  string        case_path;
  bit           stall;
  bit           init_done = 1'b0;
  int           cycle = 0;
  int           core_cycle = 0;
  int           slot = 0;
  int           position = 63;
  int           frames = 0;
  int           received = 0;
  int           errors = 0;
  int           access_errors = 0;
  int           drain = 0;
  int           strobe_cycle = -1;
  int           held_writes = 0;
  int           closed_cycles = 0;
  int           frame_latency;
  bit           running = 1'b0;
  bit           held_check = 1'b0;
  logic [39:0]  held_value;
  logic [6:0]   strobe_addr;
  logic [63:0]  strobe_data;
  logic [15:0]  lfsr = 16'hBEEF;

  always #0.5 core_clk = ~core_clk;

  clock_gate u_gate (
    .clk      (core_clk),
    .enable   (gate_open),
    .test_en  (1'b0),
    .gated_clk(dp_clk)
  );

  frame_reorder u_reorder (
    .clk       (dp_clk),
    .mem_clk   (core_clk),
    .mem_en    (gate_open),
    .test_mode (1'b0),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_keep   (in_keep),
    .in_i      (in_i),
    .in_q      (in_q),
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
    .mem_en        (gate_open),
    .test_mode     (1'b0),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_wrap     (word_wrap),
    .word_index    (word_index),
    .word_keep     (word_keep),
    .word_i        (word_i),
    .word_q        (word_q),
    .eq_wr_en      (eq_wr_en),
    .eq_wr_addr    (eq_wr_addr),
    .eq_wr_data    (eq_wr_data),
    .eq_bank       (eq_bank),
    .eq_bank_active(eq_bank_active),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_keep      (out_keep),
    .out_channel   (out_channel),
    .out_i         (out_i),
    .out_q         (out_q)
  );

  // Ungated side: gate control and coefficient write strobes. The gate stays
  // open while a bank change is pending, because a closed gate applies the
  // change at once.
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (running && !gate_open) begin
      closed_cycles <= closed_cycles + 1;
    end
    if (!rst_n) begin
      gate_open <= 1'b1;
    end else if (!init_done) begin
      gate_open <= 1'b0;
    end else if (!stall || eq_bank != eq_bank_active) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= lfsr[3:2] != 2'b00;
    end
    if (running && !gate_open && (u_reorder.u_frames.read_en || u_reorder.u_frames.write_en
                                  || u_eq.u_coef_port.read_now)) begin
      $display("ERROR datapath memory access with the datapath clock stopped");
      access_errors <= access_errors + 1;
    end
    if (running) begin
      if (eq_wr_en && u_eq.u_coef_port.read_now) begin
        held_writes <= held_writes + 1;
      end
      if (strobe_cycle == core_cycle) begin
        eq_wr_en <= 1'b1;
        eq_wr_addr <= strobe_addr;
        eq_wr_data <= strobe_data;
      end else begin
        eq_wr_en <= 1'b0;
      end
    end
  end

  // datapath side: drive FFT output slots and check equalizer outputs
  always @(posedge dp_clk) begin
    if (running) begin
      if (held_check) begin
        if ({out_last, out_keep, out_channel, out_q, out_i} != held_value) begin
          $display("ERROR cycle %0d: output changed in the second cycle of its slot", cycle);
          errors++;
        end
        held_check = 1'b0;
      end

      if (out_valid) begin
        if (!expected[received][63]) begin
          $display("ERROR cycle %0d: unexpected output channel %0d", cycle, out_channel);
          errors++;
        end else begin
          if (cycle != frame_end[int'(expected[received][47:40])] + frame_latency
                       + 2 * int'(expected[received][37:32])) begin
            $display("ERROR output %0d (frame %0d channel %0d) in cycle %0d, frame end in cycle %0d",
                     received, expected[received][47:40], expected[received][37:32], cycle,
                     frame_end[int'(expected[received][47:40])]);
            errors++;
          end
          if (out_i != expected[received][15:0] || out_q != expected[received][31:16]
              || out_channel != expected[received][37:32] || out_last != expected[received][38]
              || !out_keep) begin
            $display("ERROR output %0d: channel %0d last %b keep %b I %h Q %h, expected channel %0d I %h Q %h",
                     received, out_channel, out_last, out_keep, out_i, out_q,
                     expected[received][37:32], expected[received][15:0], expected[received][31:16]);
            errors++;
          end
        end
        held_value = {out_last, out_keep, out_channel, out_q, out_i};
        held_check = 1'b1;
        received++;
      end

      cycle++;
      if (cycle % 2 == 0) begin
        if (stimulus[slot][139]) begin
          in_valid <= stimulus[slot][56];
          in_first <= stimulus[slot][57];
          in_keep <= stimulus[slot][58];
          in_i <= stimulus[slot][27:0];
          in_q <= stimulus[slot][55:28];
          eq_bank <= stimulus[slot][61];
          if (stimulus[slot][59]) begin
            strobe_cycle = core_cycle + 1 + int'(stimulus[slot][60]);
            strobe_addr = stimulus[slot][68:62];
            strobe_data = stimulus[slot][132:69];
          end
          if (stimulus[slot][56]) begin
            position = stimulus[slot][57] ? 0 : (position + 1) % 64;
            if (position == 63) begin
              frame_end[frames] = cycle;
              frames++;
            end
          end
          slot++;
        end else begin
          in_valid <= 1'b0;
          drain++;
        end
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Procedural drives wait a little after the edge, because a flop behind a
  // clock gate would otherwise see them on the same edge in Verilator.
  task automatic after_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic bank_check(input logic value);
    eq_bank = value;
    repeat (2) after_edge();
    if (eq_bank_active !== value) begin
      $display("ERROR bank %b requested with the gate closed, active bank %b", value, eq_bank_active);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=<path prefix> given");
    end
    stall = $test$plusargs("stall");
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = '0;
      init_writes[index] = '0;
      expected[index] = '0;
    end
    $readmemh({case_path, "_in.hex"}, stimulus);
    $readmemh({case_path, "_init.hex"}, init_writes);
    $readmemh({case_path, "_out.hex"}, expected);
    if (!stimulus[0][139] || !init_writes[0][71]) begin
      $fatal(1, "no stimulus read from %s", case_path);
    end
    frame_latency = u_reorder.LATENCY + 2 + u_eq.LATENCY;

    repeat (8) after_edge();
    rst_n = 1'b1;

    // coefficient load and bank changes with the datapath clock stopped
    repeat (3) after_edge();
    for (int index = 0; init_writes[index][71]; index++) begin
      eq_wr_en = 1'b1;
      eq_wr_addr = init_writes[index][6:0];
      eq_wr_data = init_writes[index][70:7];
      after_edge();
      eq_wr_en = 1'b0;
      after_edge();
    end
    bank_check(1'b1);
    bank_check(1'b0);
    init_done = 1'b1;

    @(posedge dp_clk);
    running = 1'b1;
    wait (drain >= DRAIN);
    @(posedge dp_clk);
    running = 1'b0;

    if (expected[received][63]) begin
      $display("ERROR %0d outputs seen, more expected", received);
      errors++;
    end
    errors += access_errors;
    if (received == 0) begin
      $display("ERROR no output compared");
      errors++;
    end
    if (eq_bank_active != eq_bank) begin
      $display("ERROR active bank %b at the end, requested %b", eq_bank_active, eq_bank);
      errors++;
    end
    $display("reorder_eq %s%s: %0d frames, %0d outputs, %0d writes held, %0d gate-closed cycles, %0d errors",
             case_path, stall ? " (stalls)" : "", frames, received, held_writes, closed_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "time-out");
  end

endmodule
