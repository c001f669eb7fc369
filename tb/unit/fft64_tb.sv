// Unit testbench for fft64 against vectors from model/gen_fft64_unit.py
`timescale 1ns / 1ps

module fft64_tb;

  localparam int SLOTS = 16384;
  localparam int OUTPUTS = 16384;
  localparam int FRAMES = 1024;
  localparam int DRAIN = 300;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        gate_open = 1'b1;
  logic        dp_clk;

  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_keep = 1'b0;
  logic [21:0] in_i = '0;
  logic [21:0] in_q = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_keep;
  logic [27:0] out_i;
  logic [27:0] out_q;

  logic [79:0] stimulus [SLOTS];
  logic [95:0] expected [OUTPUTS];
  int          frame_cycle [FRAMES];

  string       case_path;
  bit          stall;
  int          cycle = 0;
  int          slot = 0;
  int          frames = 0;
  int          received = 0;
  int          skipped = 0;
  int          errors = 0;
  int          drain = 0;
  bit          running = 1'b0;
  bit          second = 1'b0;
  bit          skewed = 1'b0;
  bit          held_check = 1'b0;
  logic [57:0] held_value;
  logic [95:0] entry;
  logic [15:0] lfsr = 16'h1D0F;

  always #0.5 core_clk = ~core_clk;

  // datapath clock gate, as at the partition root
  clock_gate u_gate (
    .clk      (core_clk),
    .enable   (gate_open),
    .test_en  (1'b0),
    .gated_clk(dp_clk)
  );

  fft64 dut (
    .clk      (dp_clk),
    .mem_clk  (core_clk),
    .mem_en   (gate_open),
    .test_mode(1'b0),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_keep  (in_keep),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_keep (out_keep),
    .out_i    (out_i),
    .out_q    (out_q)
  );

  // random gate closures on the ungated clock
  always @(posedge core_clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!stall) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= lfsr[4:3] != 2'b00;
    end
  end

  // check and drive on datapath edges
  always @(posedge dp_clk) begin
    if (running) begin
      if (held_check) begin
        if ({out_keep, out_first, out_q, out_i} != held_value) begin
          $display("ERROR cycle %0d: output changed in the second cycle of its slot", cycle);
          errors++;
        end
        held_check = 1'b0;
      end

      if ((^{out_valid, out_first, out_keep}) === 1'bx) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
        errors++;
      end

      if (out_valid) begin
        entry = expected[received];
        if (!entry[95]) begin
          $display("ERROR cycle %0d: unexpected output %0d", cycle, received);
          errors++;
        end else begin
          if (cycle != frame_cycle[entry[79:64]] + dut.LATENCY + 2 * int'(entry[87:80])) begin
            $display("ERROR output %0d (frame %0d, q %0d): cycle %0d, frame input in cycle %0d", received,
                     entry[79:64], entry[87:80], cycle, frame_cycle[entry[79:64]]);
            errors++;
          end
          if (out_first != entry[88] || out_keep != entry[89]) begin
            $display("ERROR output %0d (frame %0d, q %0d): first/keep %b%b, expected %b%b", received,
                     entry[79:64], entry[87:80], out_first, out_keep, entry[88], entry[89]);
            errors++;
          end
          if (out_i != entry[27:0] || out_q != entry[59:32]) begin
            $display("ERROR output %0d (frame %0d, q %0d): I %h Q %h, expected I %h Q %h", received,
                     entry[79:64], entry[87:80], out_i, out_q, entry[27:0], entry[59:32]);
            errors++;
          end
        end
        held_value = {out_keep, out_first, out_q, out_i};
        held_check = rst_n;
        received++;
      end

      // frames in flight at a reset may be cut short
      if (!rst_n) begin
        while (expected[received][95] && expected[received][94]) begin
          received++;
          skipped++;
        end
      end

      cycle++;
      if (second) begin
        in_valid <= 1'b0;
        second = 1'b0;
      end else if (!stimulus[slot][79]) begin
        in_valid <= 1'b0;
        rst_n <= 1'b1;
        drain++;
      end else if (stimulus[slot][77] && !skewed) begin
        in_valid <= 1'b0;
        skewed = 1'b1;
      end else begin
        rst_n <= !stimulus[slot][78];
        in_valid <= stimulus[slot][72];
        in_first <= stimulus[slot][73];
        in_keep <= stimulus[slot][74];
        in_i <= stimulus[slot][21:0];
        in_q <= stimulus[slot][53:32];
        if (stimulus[slot][72] && stimulus[slot][73]) begin
          frame_cycle[frames] = cycle;
          frames++;
        end
        skewed = 1'b0;
        second = 1'b1;
        slot++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=<path prefix> given");
    end
    stall = $test$plusargs("stall");
    for (int index = 0; index < SLOTS; index++) begin
      stimulus[index] = '0;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      expected[index] = '0;
    end
    $readmemh({case_path, "_in.hex"}, stimulus);
    $readmemh({case_path, "_out.hex"}, expected);
    if (!stimulus[0][79] || !expected[0][95]) begin
      $fatal(1, "no vectors read from %s_in.hex and %s_out.hex", case_path, case_path);
    end

    repeat (8) @(posedge core_clk);
    rst_n <= 1'b1;
    @(posedge dp_clk);
    running = 1'b1;

    wait (drain >= DRAIN);
    @(posedge dp_clk);
    running = 1'b0;

    if (expected[received][95]) begin
      $display("ERROR %0d outputs seen, more expected", received);
      errors++;
    end
    if (received - skipped == 0) begin
      $display("ERROR no output compared");
      errors++;
    end
    $display("fft64 %s%s: %0d slots, %0d frames, %0d outputs compared, %0d cut by reset, %0d errors, %0d cycles",
             case_path, stall ? " (stalls)" : "", slot, frames, received - skipped, skipped, errors, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "time-out");
  end

endmodule
