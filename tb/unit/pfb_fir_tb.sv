// Unit testbench for pfb_fir against vectors from model/gen_dsp_unit.py
`timescale 1ns / 1ps

module pfb_fir_tb;

  parameter int TAPS = 4;

  localparam int DEPTH = 4096;
  localparam int DRAIN = 40;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        gate_open = 1'b1;
  logic        dp_clk;

  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_keep = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [63:0] coef_word = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_keep;
  logic [21:0] out_i;
  logic [21:0] out_q;

  logic [95:0] stimulus [DEPTH];
  logic [47:0] expected [DEPTH];
  int          in_cycle [DEPTH];

  string       case_path;
  bit          stall;
  int          cycle = 0;
  int          slot = 0;
  int          sent = 0;
  int          received = 0;
  int          checked = 0;
  int          errors = 0;
  int          drain = 0;
  bit          running = 1'b0;
  bit          held_check = 1'b0;
  logic [47:0] held_value;
  logic [15:0] lfsr = 16'hACE1;

  always #0.5 core_clk = ~core_clk;

  // datapath clock gate, as at the partition root
  clock_gate u_gate (
    .clk      (core_clk),
    .enable   (gate_open),
    .test_en  (1'b0),
    .gated_clk(dp_clk)
  );

  pfb_fir #(
    .TAPS(TAPS)
  ) dut (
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
    .coef_word (coef_word),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_keep  (out_keep),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // random gate closures on the ungated clock
  always @(posedge core_clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!rst_n || !stall) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= lfsr[3:2] != 2'b00;
    end
  end

  // the delay lines may only be accessed on edges where the datapath clock ticks
  always @(posedge core_clk) begin
    if (running && !gate_open && (dut.u_line_a.read_en || dut.u_line_a.write_en)) begin
      $display("ERROR delay line access with the datapath clock stopped");
      errors++;
    end
  end

  // drive and check on datapath edges
  always @(posedge dp_clk) begin
    if (running) begin
      if (held_check) begin
        if ({out_keep, out_first, out_q, out_i} != held_value[45:0]) begin
          $display("ERROR cycle %0d: output changed in the second cycle of its slot", cycle);
          errors++;
        end
        held_check = 1'b0;
      end

      if (out_valid) begin
        if (!expected[received][47]) begin
          $display("ERROR cycle %0d: unexpected output %0d", cycle, received);
          errors++;
        end else begin
          if (cycle != in_cycle[received] + dut.LATENCY) begin
            $display("ERROR sample %0d: output in cycle %0d, input in cycle %0d", received, cycle,
                     in_cycle[received]);
            errors++;
          end
          if (out_first != expected[received][44] || out_keep != expected[received][45]) begin
            $display("ERROR sample %0d: first/keep %b%b, expected %b%b", received, out_first,
                     out_keep, expected[received][44], expected[received][45]);
            errors++;
          end
          if (expected[received][46]) begin
            checked++;
            if (out_i != expected[received][21:0] || out_q != expected[received][43:22]) begin
              $display("ERROR sample %0d: I %h Q %h, expected I %h Q %h", received, out_i, out_q,
                       expected[received][21:0], expected[received][43:22]);
              errors++;
            end
          end
        end
        held_value = {2'b00, out_keep, out_first, out_q, out_i};
        held_check = 1'b1;
        received++;
      end

      cycle++;
      if (cycle % 2 == 0) begin
        if (stimulus[slot][95]) begin
          in_valid <= stimulus[slot][88];
          in_first <= stimulus[slot][89];
          in_keep <= stimulus[slot][90];
          in_i <= stimulus[slot][75:64];
          in_q <= stimulus[slot][87:76];
          coef_word <= stimulus[slot][63:0];
          if (stimulus[slot][88]) begin
            in_cycle[sent] = cycle;
            sent++;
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

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=<path prefix> given");
    end
    stall = $test$plusargs("stall");
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = '0;
      expected[index] = '0;
    end
    $readmemh({case_path, "_in.hex"}, stimulus);
    $readmemh({case_path, "_out.hex"}, expected);
    if (!stimulus[0][95]) begin
      $fatal(1, "no stimulus read from %s_in.hex", case_path);
    end

    // released a little after the edge, as a flop output would be
    repeat (8) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge dp_clk);
    running = 1'b1;

    wait (drain >= DRAIN);
    @(posedge dp_clk);
    running = 1'b0;

    if (expected[received][47]) begin
      $display("ERROR %0d outputs seen, more expected", received);
      errors++;
    end
    if (received != sent) begin
      $display("ERROR %0d samples sent, %0d outputs seen", sent, received);
      errors++;
    end
    if (checked == 0) begin
      $display("ERROR no output compared");
      errors++;
    end
    $display("pfb_fir TAPS=%0d %s%s: %0d outputs, %0d compared, %0d errors, %0d cycles, %0t",
             TAPS, case_path, stall ? " (stalls)" : "", received, checked, errors, cycle, $time);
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
