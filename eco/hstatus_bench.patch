--- a/tb/degu_chn_tb.sv
+++ b/tb/degu_chn_tb.sv
@@ -2070,7 +2070,7 @@
     // reset values
     reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     reg_check(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after reset");
-    reg_check(ADDR_HSTATUS, 32'h0, 32'hFFFF_FFFF, "HSTATUS out of reset");
+    reg_check(ADDR_HSTATUS, 32'h2, 32'hFFFF_FFFF, "hstatus: HSTATUS out of reset");
     reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
     reg_check(ADDR_RELEASE, 32'(RELEASE_RESET), 32'hFFFF_FFFF, "ALIGN_RELEASE after reset");
     reg_check(ADDR_CAP_CFG, 32'h0, 32'hFFFF_FFFF, "CAP_CFG after reset");
@@ -2841,6 +2841,422 @@
   endtask
 
   //--------------------------------------------------------------------------------------------
+  // HSTATUS.CORE_RESET_SEEN
+
+  localparam int HSTATUS_RESET_CYCLES = 9;
+  localparam int HSTATUS_CLEARS = 16;
+  localparam int HSTATUS_READS = 28;
+  localparam real HSTATUS_SEGMENT_NS = 60000.0;
+
+  logic [31:0] hstatus_expect [64];
+  logic [31:0] hstatus_mask [64];
+  int          hstatus_misses;
+  int          hstatus_miss_limit;
+
+  // Every miss of these cases begins with "hstatus:", so that a run on a register port without the
+  // flag can be told from a run that fails for any other reason.
+  function automatic void hstatus_miss(input string text);
+    hstatus_misses = hstatus_misses + 1;
+    fail({"hstatus: ", text});
+  endfunction
+
+  // transfers queued with the read data that each must return
+  task automatic hstatus_queue(input logic [1:0] trans, input bit select, input bit write, input logic [31:0] addr,
+                               input logic [31:0] data);
+    hstatus_expect[u_ahb.queued] = data;
+    hstatus_mask[u_ahb.queued] = (write || !select || !trans[1]) ? 32'h0 : 32'hFFFF_FFFF;
+    u_ahb.push(trans, write, addr, write ? data : 32'h0, 3'b010, select, select ? 0 : 2);
+  endtask
+
+  task automatic hstatus_write(input logic [31:0] addr, input logic [31:0] data);
+    hstatus_queue(2'b10, 1'b1, 1'b1, addr, data);
+  endtask
+
+  task automatic hstatus_read(input logic [31:0] addr, input logic [31:0] expected);
+    hstatus_queue(2'b10, 1'b1, 1'b0, addr, expected);
+  endtask
+
+  function automatic string hstatus_transfer_name(input int i);
+    if (u_ahb.q_write[i]) begin
+      return $sformatf("write of 0x%08h to 0x%08h", u_ahb.q_wdata[i], u_ahb.q_addr[i]);
+    end
+    return $sformatf("read of 0x%08h", u_ahb.q_addr[i]);
+  endfunction
+
+  // Every transfer must end OKAY, those to ID, SCRATCH and HSTATUS with no wait state. One line
+  // names the first transfer that missed.
+  task automatic hstatus_check_queue(input string what);
+    int missed;
+    bit local_reg;
+    string miss;
+    string first;
+    missed = 0;
+    first = "";
+    for (int i = 0; i < u_ahb.queued; i++) begin
+      miss = "";
+      local_reg = u_ahb.q_select[i] && u_ahb.q_trans[i] == 2'b10 && u_ahb.q_addr[i][15:0] < 16'h000C;
+      if (u_ahb.q_resp[i] != RESP_OKAY || (local_reg && u_ahb.q_waits[i] != 0)) begin
+        miss = $sformatf("%s after %0d wait cycles, expected OKAY%s", resp_name(u_ahb.q_resp[i]), u_ahb.q_waits[i],
+                         local_reg ? " with none" : "");
+      end else if ((u_ahb.q_rdata[i] & hstatus_mask[i]) != (hstatus_expect[i] & hstatus_mask[i])) begin
+        miss = $sformatf("reads 0x%08h, expected 0x%08h", u_ahb.q_rdata[i], hstatus_expect[i]);
+      end
+      if (miss != "") begin
+        if (missed == 0) begin
+          first = $sformatf("transfer %0d, %s: %s", i, hstatus_transfer_name(i), miss);
+        end
+        missed = missed + 1;
+      end
+    end
+    if (missed > 0) begin
+      hstatus_miss($sformatf("%s: %0d of %0d transfers missed, first %s", what, missed, u_ahb.queued, first));
+    end
+  endtask
+
+  task automatic hstatus_host_reset();
+    @(posedge hclk);
+    #(0.93);
+    hresetn = 1'b0;
+    repeat (2) @(posedge hclk);
+    #(AHB_DRIVE_NS);
+    hresetn = 1'b1;
+  endtask
+
+  // Word writes to HSTATUS with the core running. The flag is still set from the start of the run.
+  task automatic hstatus_writes();
+    logic [2:0] sizes [4];
+    hstatus_misses = 0;
+    hstatus_miss_limit = 8;
+    void'($value$plusargs("hstatus_miss_limit=%d", hstatus_miss_limit));
+    reg_write(ADDR_SCRATCH, 32'h3C3C_A5A5);
+    reg_write(ADDR_RELEASE, 32'h155);
+    release_now = 32'h155;
+    cap_config(32'h0082_0103);
+
+    // bit 1 at 1 clears the flag, every other bit is ignored
+    u_ahb.clear();
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_write(ADDR_HSTATUS, 32'h0);
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_write(ADDR_HSTATUS, 32'hFFFF_FFFD);
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_write(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_ID, ID_VALUE);
+    hstatus_read(ADDR_HSTATUS, 32'h0);
+    hstatus_write(ADDR_HSTATUS, 32'hFFFF_FFFF);
+    hstatus_read(ADDR_HSTATUS, 32'h0);
+    hstatus_read(ADDR_SCRATCH, 32'h3C3C_A5A5);
+    hstatus_read(ADDR_CTRL, 32'h0);
+    hstatus_read(ADDR_RELEASE, 32'h155);
+    hstatus_read(ADDR_CAP_CFG, 32'h0082_0103);
+    bus_run(1'b0);
+    hstatus_check_queue("HSTATUS writes");
+
+    // hresetn alone sets the flag, and the core runs on
+    hstatus_host_reset();
+    u_ahb.clear();
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_SCRATCH, 32'h0);
+    hstatus_read(ADDR_RELEASE, 32'h155);
+    hstatus_read(ADDR_CAP_CFG, 32'h0082_0103);
+    bus_run(1'b1);
+    hstatus_check_queue("first reads after hresetn");
+
+    // refused, IDLE, BUSY and another slave's writes at HSTATUS leave the flag set
+    sizes = '{3'b000, 3'b001, 3'b011, 3'b100};
+    for (int i = 0; i < 4; i++) begin
+      reg_op(OP_ERROR, 1'b1, ADDR_HSTATUS, 32'hFFFF_FFFF, 32'h0, sizes[i], 1'b1, "hstatus: non-word write to HSTATUS");
+    end
+    for (int i = 1; i < 4; i++) begin
+      reg_op(OP_ERROR, 1'b1, ADDR_HSTATUS + 32'(i), 32'hFFFF_FFFF, 32'h0, 3'b010, 1'b1,
+             "hstatus: unaligned write to HSTATUS");
+    end
+    u_ahb.clear();
+    hstatus_queue(2'b00, 1'b1, 1'b1, ADDR_HSTATUS, 32'hFFFF_FFFF);
+    hstatus_queue(2'b01, 1'b1, 1'b1, ADDR_HSTATUS, 32'hFFFF_FFFF);
+    hstatus_queue(2'b10, 1'b0, 1'b1, ADDR_HSTATUS, 32'hFFFF_FFFF);
+    hstatus_queue(2'b10, 1'b0, 1'b0, ADDR_HSTATUS, 32'h0);
+    hstatus_write(ADDR_SCRATCH, 32'h2);
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_SCRATCH, 32'h2);
+    bus_run(1'b0);
+    hstatus_check_queue("IDLE, BUSY and another slave's writes at HSTATUS");
+
+    // Among core-side writes, whose wait states hold the next address phase. The clear goes out
+    // with haddr[31:16] set, which the decode ignores.
+    u_ahb.clear();
+    hstatus_write(ADDR_RELEASE, 32'h156);
+    hstatus_write(ADDR_HSTATUS, 32'h0);
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_write(ADDR_CAP_CFG, 32'h0033_0103);
+    hstatus_write(32'hA5A5_0008, 32'h2);
+    hstatus_read(ADDR_RELEASE, 32'h156);
+    hstatus_read(ADDR_HSTATUS, 32'h0);
+    hstatus_read(ADDR_CAP_CFG, 32'h0033_0103);
+    hstatus_read(ADDR_SCRATCH, 32'h2);
+    hstatus_read(ADDR_ID, ID_VALUE);
+    bus_run(1'b0);
+    hstatus_check_queue("HSTATUS writes among core-side writes");
+
+    // Unlike SCRATCH, HSTATUS takes its read data in the address phase, so a read right behind a
+    // clear still returns the flag as it was, and the next read returns it cleared.
+    hstatus_host_reset();
+    u_ahb.clear();
+    hstatus_write(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_HSTATUS, 32'h0);
+    bus_run(1'b0);
+    hstatus_check_queue("read right behind a clear");
+
+    reg_write(ADDR_RELEASE, 32'(RELEASE_RESET));
+    release_now = RELEASE_RESET;
+    cap_config(32'h0);
+  endtask
+
+  // OKAY writes to two settings, a 9-cycle core reset, and the reads of the failing case 50 hclk
+  // cycles later: CORE_RESET has fallen, the flag is still set and the settings are back at reset
+  task automatic hstatus_reset_between_writes(input real phase_ns, input real delay_ns, input int serial);
+    string what;
+    what = $sformatf("9-cycle core reset at hclk %0.1f MHz, %0.3f ns after an hclk edge at core phase %0.3f ns",
+                     1000.0 / sweep_hclk_ns, delay_ns, phase_ns);
+    u_ahb.clear();
+    hstatus_write(ADDR_HSTATUS, 32'h2);
+    hstatus_write(ADDR_RELEASE, 32'(200 + serial));
+    hstatus_write(ADDR_CAP_CFG, 32'h0082_0103);
+    hstatus_read(ADDR_HSTATUS, 32'h0);
+    hstatus_read(ADDR_RELEASE, 32'(200 + serial));
+    hstatus_read(ADDR_CAP_CFG, 32'h0082_0103);
+    bus_run(1'b0);
+    hstatus_check_queue({what, ", accesses before it"});
+    release_now = 200 + serial;
+    cap_cfg_now = 32'h0082_0103;
+
+    sweep_phase_ns = phase_ns;
+    sweep_edge(0);
+    #(delay_ns);
+    core_reset_model();
+    core_rst_n = 1'b0;
+    #(HSTATUS_RESET_CYCLES * CORE_NS);
+    core_rst_n = 1'b1;
+
+    repeat (50) @(posedge hclk);
+    u_ahb.clear();
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_RELEASE, 32'(RELEASE_RESET));
+    hstatus_read(ADDR_CAP_CFG, 32'h0);
+    hstatus_read(ADDR_CTRL, 32'h0);
+    bus_run(1'b0);
+    hstatus_check_queue({what, ", reads 50 cycles after it"});
+  endtask
+
+  // Clears while core_rst_n is held low leave the flag set. The clears go out once CORE_RESET reads
+  // 1 for certain, 3 core and 3 hclk cycles after the assertion, and the reset is released only
+  // after their last data phase. Once CORE_RESET has fallen, a clear takes effect.
+  task automatic hstatus_clear_in_reset(input real phase_ns);
+    real t_assert;
+    string what;
+    what = $sformatf("clears with core_rst_n held low at hclk %0.1f MHz, core phase %0.3f ns", 1000.0 / sweep_hclk_ns,
+                     phase_ns);
+    u_ahb.clear();
+    hstatus_write(ADDR_RELEASE, 32'd400);
+    hstatus_write(ADDR_CAP_CFG, 32'h0082_0103);
+    hstatus_write(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_ID, ID_VALUE);
+    hstatus_read(ADDR_HSTATUS, 32'h0);
+    bus_run(1'b0);
+    hstatus_check_queue({what, ", accesses before the reset"});
+    release_now = 400;
+    cap_cfg_now = 32'h0082_0103;
+
+    sweep_phase_ns = phase_ns;
+    sweep_edge(0);
+    #(AHB_DRIVE_NS);
+    core_reset_model();
+    core_rst_n = 1'b0;
+    t_assert = $realtime;
+    while ($realtime < t_assert + 3.0 * CORE_NS + 3.0 * sweep_hclk_ns + 0.5) begin
+      @(posedge hclk);
+    end
+    u_ahb.clear();
+    hstatus_read(ADDR_HSTATUS, 32'h3);
+    hstatus_write(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_HSTATUS, 32'h3);
+    hstatus_write(ADDR_HSTATUS, 32'h0);
+    hstatus_read(ADDR_HSTATUS, 32'h3);
+    hstatus_write(ADDR_HSTATUS, 32'hFFFF_FFFF);
+    hstatus_read(ADDR_HSTATUS, 32'h3);
+    hstatus_read(ADDR_HSTATUS, 32'h3);
+    bus_run(1'b0);
+    core_rst_n = 1'b1;
+    hstatus_check_queue({what, ", in the reset"});
+
+    wait_core_out_of_reset();
+    u_ahb.clear();
+    hstatus_read(ADDR_HSTATUS, 32'h2);
+    hstatus_write(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_ID, ID_VALUE);
+    hstatus_read(ADDR_HSTATUS, 32'h0);
+    hstatus_read(ADDR_RELEASE, 32'(RELEASE_RESET));
+    hstatus_read(ADDR_CAP_CFG, 32'h0);
+    bus_run(1'b0);
+    hstatus_check_queue({what, ", after CORE_RESET fell"});
+  endtask
+
+  // One clear among back-to-back HSTATUS reads through a 9-cycle core reset. The write's address
+  // phase is cycle clear_cycle of the run, and the read behind it samples CORE_RESET in the clear's
+  // data phase, so every cycle but the address phase is seen. The flag as the reads must show it:
+  // set from the cycle after one in which CORE_RESET reads 1 (the read of that cycle may show it
+  // either way), and after the clear equal to CORE_RESET in its data phase. The read behind the
+  // clear may show the flag before or after the clear, so it is not judged.
+  // kind: 0 clear before CORE_RESET rose, 1 while it read 1, 2 in its last cycle, 3 after it fell
+  task automatic hstatus_clear_trial(input real phase_ns, input int clear_cycle, output int kind);
+    bit ok;
+    bit flag;
+    bit seen;
+    bit later;
+    int bad;
+    bit bad_expected;
+    logic [31:0] value;
+    string trace;
+    string what;
+    what = $sformatf("clear sweep at hclk %0.1f MHz, core phase %0.3f ns, clear in cycle %0d", 1000.0 / sweep_hclk_ns,
+                     phase_ns, clear_cycle);
+    kind = -1;
+    u_ahb.clear();
+    hstatus_write(ADDR_HSTATUS, 32'h2);
+    hstatus_read(ADDR_ID, ID_VALUE);
+    hstatus_read(ADDR_HSTATUS, 32'h0);
+    bus_run(1'b0);
+    hstatus_check_queue({what, ", clear before the reset"});
+
+    u_ahb.clear();
+    for (int i = 0; i < HSTATUS_READS; i++) begin
+      if (i == clear_cycle) begin
+        u_ahb.push_write(ADDR_HSTATUS, 32'h2);
+      end else begin
+        u_ahb.push_read(ADDR_HSTATUS);
+      end
+    end
+    sweep_phase_ns = phase_ns;
+    sweep_edge(0);
+    fork
+      begin
+        #(AHB_DRIVE_NS);
+        core_reset_model();
+        core_rst_n = 1'b0;
+        #(HSTATUS_RESET_CYCLES * CORE_NS);
+        core_rst_n = 1'b1;
+      end
+      begin
+        #(AHB_DRIVE_NS);
+        bus_run(1'b1);
+      end
+    join
+
+    ok = 1'b1;
+    for (int i = 0; i < HSTATUS_READS && ok; i++) begin
+      if (u_ahb.q_resp[i] != RESP_OKAY || u_ahb.q_waits[i] != 0) begin
+        hstatus_miss($sformatf("%s: transfer %0d, %s: %s after %0d wait cycles, expected OKAY with none", what, i,
+                               hstatus_transfer_name(i), resp_name(u_ahb.q_resp[i]), u_ahb.q_waits[i]));
+        ok = 1'b0;
+      end
+    end
+    if (ok) begin
+      flag = 1'b0;
+      seen = 1'b0;
+      later = 1'b0;
+      bad = -1;
+      bad_expected = 1'b0;
+      trace = "";
+      for (int i = 0; i < HSTATUS_READS; i++) begin
+        value = u_ahb.q_rdata[i];
+        if (i == clear_cycle) begin
+          trace = {trace, "C"};
+        end else begin
+          trace = {trace, $sformatf("%0d", value[1:0])};
+          seen = seen | value[0];
+          later = later | (i > clear_cycle + 1 && value[0]);
+          if (i == clear_cycle + 1) begin
+            flag = value[0];
+          end else begin
+            if (bad < 0 && value[1] != flag && !(value[0] && !flag)) begin
+              bad = i;
+              bad_expected = flag;
+            end
+            flag = flag | value[0];
+          end
+        end
+      end
+      if (!seen) begin
+        fail($sformatf("bench: %s: no read saw CORE_RESET (reads %s)", what, trace));
+      end else if (value[0]) begin
+        fail($sformatf("bench: %s: CORE_RESET still reads 1 at the last read (reads %s)", what, trace));
+      end else if (bad >= 0) begin
+        hstatus_miss($sformatf("%s: read %0d gave 0x%08h, expected bit 1 at %0b (reads %s, C the clear)", what, bad,
+                               u_ahb.q_rdata[bad], bad_expected, trace));
+      end
+      if (u_ahb.q_rdata[clear_cycle + 1][0]) begin
+        kind = later ? 1 : 2;
+      end else begin
+        kind = later ? 0 : 3;
+      end
+    end
+    wait_core_out_of_reset();
+  endtask
+
+  // CORE_RESET_SEEN against 9-cycle core resets at one hclk period, from every core phase that an
+  // hclk edge takes
+  task automatic hstatus_core_resets(input real hclk_ns);
+    real phases [12];
+    int phase_count;
+    int misses_before;
+    int misses;
+    int trials;
+    int kind;
+    int kinds [4];
+    sweep_hclk_ns = hclk_ns;
+    if (watchdog_ns < $realtime + HSTATUS_SEGMENT_NS) begin
+      watchdog_ns = $realtime + HSTATUS_SEGMENT_NS;
+    end
+    @(posedge hclk);
+    hclk_half_ns = 0.5 * hclk_ns;
+    repeat (3) @(posedge hclk);
+
+    @(posedge hclk);
+    phases[0] = core_phase($realtime);
+    phase_count = 1;
+    while (phase_count < 12 && phase_distance(core_phase($realtime + phase_count * hclk_ns), phases[0]) > 0.02) begin
+      phases[phase_count] = core_phase($realtime + phase_count * hclk_ns);
+      phase_count = phase_count + 1;
+    end
+
+    misses_before = hstatus_misses;
+    trials = 0;
+    kinds = '{0, 0, 0, 0};
+    for (int ph = 0; ph < phase_count && hstatus_misses - misses_before < hstatus_miss_limit; ph++) begin
+      hstatus_reset_between_writes(phases[ph], AHB_DRIVE_NS, 2 * ph);
+      hstatus_reset_between_writes(phases[ph], AHB_DRIVE_NS + 0.5 * hclk_ns, 2 * ph + 1);
+      hstatus_clear_in_reset(phases[ph]);
+      for (int c = 0; c < HSTATUS_CLEARS && hstatus_misses - misses_before < hstatus_miss_limit; c++) begin
+        hstatus_clear_trial(phases[ph], c, kind);
+        trials = trials + 1;
+        if (kind >= 0) begin
+          kinds[kind] = kinds[kind] + 1;
+        end
+      end
+    end
+    misses = hstatus_misses - misses_before;
+    if (misses >= hstatus_miss_limit) begin
+      hstatus_miss($sformatf("core resets at hclk %0.1f MHz stopped after %0d misses", 1000.0 / hclk_ns, misses));
+    end else if (kinds[2] == 0 || kinds[3] == 0) begin
+      hstatus_miss($sformatf("clear sweep at hclk %0.1f MHz: %0d clears in the last cycle of CORE_RESET and %0d after it fell, expected some of each",
+                             1000.0 / hclk_ns, kinds[2], kinds[3]));
+    end
+    $display("hstatus core resets, hclk %0.1f MHz: %0d core phases, %0d clear sweep trials, clears before CORE_RESET rose %0d, while it read 1 %0d, in its last cycle %0d, after it fell %0d, %0d misses",
+             1000.0 / hclk_ns, phase_count, trials, kinds[0], kinds[1], kinds[2], kinds[3], misses);
+  endtask
+
+  //--------------------------------------------------------------------------------------------
   // runs
 
   task automatic print_latency_figure();
@@ -3643,7 +4059,7 @@
   // AHB-Lite port: responses, decode, pipelining
   task automatic test_ahb();
     logic [31:0] unmapped [14];
-    logic [31:0] read_only [10];
+    logic [31:0] read_only [9];
     logic [31:0] write_only [4];
     logic [2:0] sizes [4];
     startup(1'b0);
@@ -3662,10 +4078,12 @@
         fail($sformatf("hclk register access %0d: %s after %0d wait cycles", i, resp_name(u_ahb.q_resp[i]), u_ahb.q_waits[i]));
       end
     end
-    if (u_ahb.q_rdata[0] != ID_VALUE || u_ahb.q_rdata[2] != 32'hA5A5_0F0F || u_ahb.q_rdata[3][0] != 1'b0
-        || u_ahb.q_rdata[5] != 32'h1234_5678) begin
-      fail($sformatf("hclk registers read %08h %08h %08h %08h", u_ahb.q_rdata[0], u_ahb.q_rdata[2],
-                     u_ahb.q_rdata[3], u_ahb.q_rdata[5]));
+    if (u_ahb.q_rdata[0] != ID_VALUE || u_ahb.q_rdata[2] != 32'hA5A5_0F0F || u_ahb.q_rdata[5] != 32'h1234_5678) begin
+      fail($sformatf("hclk registers read %08h %08h %08h", u_ahb.q_rdata[0], u_ahb.q_rdata[2], u_ahb.q_rdata[5]));
+    end
+    if (u_ahb.q_rdata[3] != 32'h2) begin
+      fail($sformatf("hstatus: HSTATUS reads 0x%08h in a run of hclk register accesses, expected 0x00000002",
+                     u_ahb.q_rdata[3]));
     end
 
     // register fields
@@ -3686,7 +4104,7 @@
     reg_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL.WINDOW");
     reg_write(ADDR_CTRL, 32'h0);
     reg_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL.WINDOW");
-    reg_check(ADDR_HSTATUS, 32'h0, 32'hFFFF_FFFF, "HSTATUS");
+    reg_check(ADDR_HSTATUS, 32'h2, 32'hFFFF_FFFF, "hstatus: HSTATUS before any clear");
     reg_write(ADDR_CMD, 32'h0);
     reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_F0FF, "STATUS after a CMD write of 0");
 
@@ -3715,9 +4133,9 @@
       expect_error(1'b0, ADDR_RELEASE + 32'(i), 3'b010, 1'b1, "unaligned read");
       expect_error(1'b1, fir_addr(2, 1'b0) + 32'(i), 3'b010, 1'b1, "unaligned write");
     end
-    read_only = '{ADDR_ID, ADDR_HSTATUS, ADDR_STATUS, ADDR_ARRIVAL, ADDR_ARRIVAL + 32'h4, ADDR_ARRIVAL + 32'h8,
-                  ADDR_ARRIVAL + 32'hC, ADDR_CAP_COUNT, ADDR_CAP0 + 32'h10, ADDR_CAP1 + 32'h7FC};
-    for (int i = 0; i < 10; i++) begin
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ARRIVAL, ADDR_ARRIVAL + 32'h4, ADDR_ARRIVAL + 32'h8, ADDR_ARRIVAL + 32'hC,
+                  ADDR_CAP_COUNT, ADDR_CAP0 + 32'h10, ADDR_CAP1 + 32'h7FC};
+    for (int i = 0; i < 9; i++) begin
       expect_error(1'b1, read_only[i], 3'b010, 1'b1, "write to a read-only register");
     end
     write_only[0] = ADDR_CMD;
@@ -3831,6 +4249,15 @@
     reg_write(ADDR_RELEASE, 32'(RELEASE_RESET));
     reg_write(ADDR_CAP_CFG, 32'h0);
 
+    // HSTATUS.CORE_RESET_SEEN
+    hstatus_writes();
+    hstatus_core_resets(2.0);
+    hstatus_core_resets(3.2);
+    hstatus_core_resets(4.0);
+    @(posedge hclk);
+    hclk_half_ns = HCLK_HALF_NS;
+    repeat (3) @(posedge hclk);
+
     // a write still pending when the core leaves reset
     reset_core_pending();
 
