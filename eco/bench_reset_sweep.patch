--- a/tb/degu_chn_tb.sv
+++ b/tb/degu_chn_tb.sv
@@ -248,7 +248,11 @@
   initial begin
     watchdog_ns = 100000.0;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
-    #(watchdog_ns);
+
+    // a run may move the limit on
+    while ($realtime < watchdog_ns) begin
+      #(watchdog_ns - $realtime);
+    end
     if (!run_over) begin
       fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
       finish_run();
@@ -2379,6 +2383,464 @@
   endtask
 
   //--------------------------------------------------------------------------------------------
+  // short core resets swept across a waiting core-side access
+
+  localparam int SWEEP_RELEASE = 0;
+  localparam int SWEEP_FIR = 1;
+  localparam int SWEEP_CAPTURE = 2;
+  localparam int SWEEP_PLACES = 96;
+  localparam int SWEEP_LENGTHS = 10;
+  localparam int SWEEP_BRANCH = 37;
+  localparam real SWEEP_SEGMENT_NS = 90000.0;
+
+  real         sweep_place_ns [SWEEP_PLACES];
+  int          sweep_places;
+  real         sweep_lead_ns [SWEEP_PLACES];
+  int          sweep_leads;
+  real         sweep_phase_ns;
+  real         sweep_hclk_ns;
+  int          sweep_waits;
+  int          sweep_trials;
+  int          sweep_errors;
+  int          sweep_misses;
+  int          sweep_miss_limit;
+  logic [63:0] sweep_fir_word;
+  logic [31:0] sweep_fir_low;
+  logic [31:0] sweep_cap_addr [2];
+  logic [31:0] sweep_cap_word [2];
+
+  function automatic string sweep_access_name(input int access);
+    case (access)
+      SWEEP_RELEASE: return "ALIGN_RELEASE write";
+      SWEEP_FIR: return $sformatf("FIR_COEF %0d high write", SWEEP_BRANCH);
+      default: return $sformatf("capture read of 0x%04h", sweep_cap_addr[0][15:0]);
+    endcase
+  endfunction
+
+  // time since the last rising core edge
+  function automatic real core_phase(input real t_ns);
+    real p;
+    p = t_ns - CORE_HALF_NS;
+    return p - CORE_NS * $floor(p / CORE_NS);
+  endfunction
+
+  function automatic real phase_distance(input real a_ns, input real b_ns);
+    real d;
+    d = a_ns - b_ns;
+    d = d - CORE_NS * $floor(d / CORE_NS + 0.5);
+    return (d < 0.0) ? -d : d;
+  endfunction
+
+  // where a reset edge at offset_ns from the launch edge falls in the access
+  function automatic string sweep_place_name(input real offset_ns);
+    int c;
+    real offset_in_cycle;
+    if (offset_ns < 0.0) begin
+      return $sformatf("ending %0.3f ns before the address phase", -offset_ns);
+    end
+    c = int'($floor(offset_ns / sweep_hclk_ns));
+    offset_in_cycle = offset_ns - c * sweep_hclk_ns;
+    if (c == 0) begin
+      return $sformatf("address phase + %0.3f ns", offset_in_cycle);
+    end
+    return $sformatf("wait state %0d of %0d + %0.3f ns", c, sweep_waits, offset_in_cycle);
+  endfunction
+
+  // the model's view of a core reset, as in a long one
+  function automatic void core_reset_model();
+    alignment_lost(8);
+    window_event(now_cycle(), now_cycle(), 1'b0);
+    bank_epoch = now_cycle();
+    fir_active = 0;
+    eq_active = 0;
+    release_now = RELEASE_RESET;
+    cap_cfg_now = 32'h0;
+  endfunction
+
+  // Waits for the hclk edge that lies lead cycles ahead of a launch edge at the sweep's core
+  // phase. The phase is followed from trial to trial, because hclk and the core clock drift by
+  // a few femtoseconds per period.
+  task automatic sweep_edge(input int lead);
+    real target;
+    target = sweep_phase_ns - lead * sweep_hclk_ns;
+    for (int i = 0; i < 12; i++) begin
+      @(posedge hclk);
+      if (phase_distance(core_phase($realtime), target) < 0.06) begin
+        sweep_phase_ns = core_phase($realtime + lead * sweep_hclk_ns);
+        return;
+      end
+    end
+    fail($sformatf("bench: no hclk edge at core phase %0.3f ns", target));
+  endtask
+
+  // Every interval between two clock edges of the access gets one reset edge in its middle: the
+  // assertion over the address phase and the wait states, and the release over the cycle before
+  // the address phase.
+  task automatic sweep_make_places();
+    real edges [64];
+    real t;
+    int n;
+    n = 0;
+    for (int k = -1; k <= sweep_waits + 1; k++) begin
+      edges[n] = k * sweep_hclk_ns;
+      n = n + 1;
+    end
+    t = CORE_NS - sweep_phase_ns - CORE_NS * $ceil(sweep_hclk_ns / CORE_NS + 1.0);
+    while (t < (sweep_waits + 1) * sweep_hclk_ns && n < 64) begin
+      if (t > -sweep_hclk_ns) begin
+        edges[n] = t;
+        n = n + 1;
+      end
+      t = t + CORE_NS;
+    end
+    for (int i = 1; i < n; i++) begin
+      for (int j = i; j > 0 && edges[j - 1] > edges[j]; j--) begin
+        t = edges[j];
+        edges[j] = edges[j - 1];
+        edges[j - 1] = t;
+      end
+    end
+    sweep_places = 0;
+    sweep_leads = 0;
+    for (int i = 0; i + 1 < n; i++) begin
+      if (edges[i + 1] - edges[i] > 0.02) begin
+        t = 0.5 * (edges[i] + edges[i + 1]);
+        if (t < 0.0 && sweep_leads < SWEEP_PLACES) begin
+          sweep_lead_ns[sweep_leads] = t;
+          sweep_leads = sweep_leads + 1;
+        end else if (t >= 0.0 && sweep_places < SWEEP_PLACES) begin
+          sweep_place_ns[sweep_places] = t;
+          sweep_places = sweep_places + 1;
+        end
+      end
+    end
+  endtask
+
+  // first access after a core reset: HSTATUS and the access in the next cycle, until HSTATUS
+  // reads 0, from which cycle on the access must be served
+  task automatic sweep_read_after(input logic [31:0] addr, input string what, output bit ok,
+                                  output logic [31:0] data);
+    ok = 1'b0;
+    data = 32'h0;
+    for (int i = 0; i < 40; i++) begin
+      u_ahb.clear();
+      u_ahb.push_read(ADDR_HSTATUS);
+      u_ahb.push_read(addr);
+      bus_run(1'b0);
+      if (u_ahb.q_resp[1] == RESP_OKAY) begin
+        ok = 1'b1;
+        data = u_ahb.q_rdata[1];
+        return;
+      end
+      if (u_ahb.q_rdata[0][0] == 1'b0) begin
+        fail($sformatf("%s: read of 0x%04h right after HSTATUS.CORE_RESET cleared got %s", what, addr[15:0],
+                       resp_name(u_ahb.q_resp[1])));
+        return;
+      end
+    end
+    fail($sformatf("%s: HSTATUS.CORE_RESET still set after 40 reads", what));
+  endtask
+
+  task automatic sweep_access(input int access, input int serial);
+    u_ahb.clear();
+    case (access)
+      SWEEP_RELEASE: u_ahb.push_write(ADDR_RELEASE, 32'(128 + serial % 800));
+      SWEEP_FIR: u_ahb.push_write(fir_addr(SWEEP_BRANCH, 1'b1), {8'hC3, 24'(serial)});
+      default: u_ahb.push_read(sweep_cap_addr[0]);
+    endcase
+  endtask
+
+  // One access met by a core reset of length core cycles. The reset asserts at place_ns after
+  // the launch edge, or with ending set, it is released there.
+  task automatic sweep_trial(input int access, input real place_ns, input bit ending, input int length,
+                             output bit missed);
+    real assert_ns;
+    int lead;
+    int serial;
+    int resp;
+    real t0;
+    real t_assert;
+    real settle;
+    bit met;
+    bit ok;
+    bit ok_high;
+    logic [31:0] rdata;
+    logic [31:0] value;
+    logic [31:0] high;
+    logic [63:0] written;
+    string seen;
+    string miss;
+    sweep_trials = sweep_trials + 1;
+    serial = sweep_trials;
+    assert_ns = ending ? place_ns - length * CORE_NS : place_ns;
+    lead = (assert_ns < 0.0) ? int'($ceil(-assert_ns / sweep_hclk_ns)) : 0;
+    sweep_access(access, serial);
+    sweep_edge(lead);
+    t0 = $realtime + lead * sweep_hclk_ns;
+    t_assert = t0 + assert_ns;
+    fork
+      begin
+        #(t_assert - $realtime);
+        core_reset_model();
+        core_rst_n = 1'b0;
+        #(length * CORE_NS);
+        core_rst_n = 1'b1;
+      end
+      begin
+        repeat (lead) @(posedge hclk);
+        #(AHB_DRIVE_NS);
+        bus_run(1'b1);
+      end
+    join
+    resp = u_ahb.q_resp[0];
+    rdata = u_ahb.q_rdata[0];
+    met = t_assert < u_ahb.q_done_ns[0] - sweep_hclk_ns;
+
+    // HSTATUS has risen by then, even for a reset after the response
+    settle = t_assert + 3.0 * CORE_NS + 3.0 * sweep_hclk_ns + 0.5;
+    while ($realtime < settle) begin
+      @(posedge hclk);
+    end
+
+    miss = "";
+    seen = "";
+    if (resp == RESP_ERROR) begin
+      sweep_errors = sweep_errors + 1;
+    end else if (resp != RESP_OKAY) begin
+      miss = $sformatf("the access got %s", resp_name(resp));
+    end
+    case (access)
+      SWEEP_RELEASE: begin
+        sweep_read_after(ADDR_RELEASE, "reset sweep", ok, value);
+        seen = $sformatf("ALIGN_RELEASE reads %0d", value);
+        if (ok && resp == RESP_ERROR && value != 32'(RELEASE_RESET)) begin
+          miss = "an ERROR write took effect";
+        end else if (ok && resp == RESP_OKAY && value != 32'(RELEASE_RESET) && value != 32'(128 + serial % 800)) begin
+          miss = $sformatf("expected %0d or %0d", 128 + serial % 800, RELEASE_RESET);
+        end
+      end
+      SWEEP_FIR: begin
+        written = {8'hC3, 24'(serial), sweep_fir_low};
+        sweep_read_after(fir_addr(SWEEP_BRANCH, 1'b0), "reset sweep", ok, value);
+        u_ahb.clear();
+        u_ahb.push_read(fir_addr(SWEEP_BRANCH, 1'b1));
+        bus_run(1'b0);
+        ok_high = u_ahb.q_resp[0] == RESP_OKAY;
+        high = u_ahb.q_rdata[0];
+        if (!ok_high) begin
+          miss = $sformatf("high half read got %s", resp_name(u_ahb.q_resp[0]));
+        end
+        seen = $sformatf("branch reads %08h_%08h, old %016h", high, value, sweep_fir_word);
+        if (ok && ok_high) begin
+          if (resp == RESP_ERROR && {high, value} != sweep_fir_word) begin
+            miss = ({high, value} == written) ? "an ERROR write stored its word" : "the word changed";
+          end else if (resp == RESP_OKAY && {high, value} != written && !(met && {high, value} == sweep_fir_word)) begin
+            miss = met ? "neither the old nor the new word" : "the word written before the reset was lost";
+          end
+          sweep_fir_word = {high, value};
+        end
+      end
+      default: begin
+        if (resp == RESP_OKAY && rdata != sweep_cap_word[0]) begin
+          miss = $sformatf("read returned %08h, expected %08h", rdata, sweep_cap_word[0]);
+        end
+        sweep_read_after(sweep_cap_addr[1], "reset sweep", ok, value);
+        seen = $sformatf("next read of 0x%04h returns %08h", sweep_cap_addr[1][15:0], value);
+        if (ok && value != sweep_cap_word[1]) begin
+          miss = $sformatf("next read returned %08h, expected %08h", value, sweep_cap_word[1]);
+        end
+      end
+    endcase
+    if (!ok && miss == "") begin
+      miss = "no access was served after the reset";
+    end
+    missed = miss != "";
+    if (missed) begin
+      sweep_misses = sweep_misses + 1;
+      fail($sformatf("reset sweep miss: %s, hclk %0.1f MHz, reset %0d core cycles %s: %s, %s (%s)",
+                     sweep_access_name(access), 1000.0 / sweep_hclk_ns, length, sweep_place_name(place_ns),
+                     resp_name(resp), seen, miss));
+    end
+  endtask
+
+  // one access type at one hclk period: an undisturbed access, then every place and length
+  task automatic sweep_segment(input int access, input real hclk_ns);
+    int trials_before;
+    int errors_before;
+    bit missed;
+    logic [SWEEP_LENGTHS:1] lengths_missed;
+    real place;
+    string list;
+    sweep_hclk_ns = hclk_ns;
+    if (watchdog_ns < $realtime + SWEEP_SEGMENT_NS) begin
+      watchdog_ns = $realtime + SWEEP_SEGMENT_NS;
+    end
+    @(posedge hclk);
+    hclk_half_ns = 0.5 * hclk_ns;
+    repeat (3) @(posedge hclk);
+    sweep_phase_ns = core_phase($realtime);
+
+    if (access == SWEEP_FIR) begin
+      sweep_fir_low = {8'h5A, 24'(sweep_trials)};
+      reg_write(fir_addr(SWEEP_BRANCH, 1'b0), sweep_fir_low);
+    end
+    sweep_access(access, 0);
+    sweep_edge(0);
+    #(AHB_DRIVE_NS);
+    bus_run(1'b1);
+    sweep_waits = u_ahb.q_waits[0];
+    if (u_ahb.q_resp[0] != RESP_OKAY || (access == SWEEP_CAPTURE && u_ahb.q_rdata[0] != sweep_cap_word[0])) begin
+      fail($sformatf("reset sweep: %s at hclk %0.1f MHz without a reset: %s, data %08h", sweep_access_name(access),
+                     1000.0 / hclk_ns, resp_name(u_ahb.q_resp[0]), u_ahb.q_rdata[0]));
+    end
+    if (access == SWEEP_FIR) begin
+      sweep_fir_word = {8'hC3, 24'h0, sweep_fir_low};
+      reg_check(fir_addr(SWEEP_BRANCH, 1'b0), sweep_fir_low, 32'hFFFF_FFFF, "reset sweep FIR word before the sweep");
+      reg_check(fir_addr(SWEEP_BRANCH, 1'b1), {8'hC3, 24'h0}, 32'hFFFF_FFFF, "reset sweep FIR word before the sweep");
+    end
+    sweep_make_places();
+
+    trials_before = sweep_trials;
+    errors_before = sweep_errors;
+    sweep_misses = 0;
+    for (int p = 0; p < sweep_leads + sweep_places && sweep_misses < sweep_miss_limit; p++) begin
+      if (access == SWEEP_FIR) begin
+        sweep_fir_low = {8'h5A, 24'(sweep_trials)};
+        reg_write(fir_addr(SWEEP_BRANCH, 1'b0), sweep_fir_low);
+      end
+      place = (p < sweep_leads) ? sweep_lead_ns[p] : sweep_place_ns[p - sweep_leads];
+      lengths_missed = '0;
+      for (int length = 1; length <= SWEEP_LENGTHS; length++) begin
+        sweep_trial(access, place, p < sweep_leads, length, missed);
+        lengths_missed[length] = missed;
+      end
+
+      // one line per place, for the list of misses
+      if (lengths_missed != '0) begin
+        list = "";
+        for (int length = 1; length <= SWEEP_LENGTHS; length++) begin
+          if (lengths_missed[length]) begin
+            list = {list, $sformatf(" %0d", length)};
+          end
+        end
+        $display("reset sweep misses: %s, hclk %0.1f MHz, %s, reset lengths%s", sweep_access_name(access),
+                 1000.0 / hclk_ns, sweep_place_name(place), list);
+      end
+    end
+    if (sweep_misses >= sweep_miss_limit) begin
+      fail($sformatf("reset sweep: %s at hclk %0.1f MHz stopped after %0d misses", sweep_access_name(access),
+                     1000.0 / hclk_ns, sweep_misses));
+    end
+    $display("reset sweep %s, hclk %0.1f MHz: %0d wait states, releases at %0d places before the access and assertions at %0d in it, %0d trials, %0d ERROR, %0d misses",
+             sweep_access_name(access), 1000.0 / hclk_ns, sweep_waits, sweep_leads, sweep_places,
+             sweep_trials - trials_before, sweep_errors - errors_before, sweep_misses);
+  endtask
+
+  // hresetn of one or two hclk cycles from each cycle of a waiting ALIGN_RELEASE write, at every
+  // phase of the core clock that an hclk edge can take. A CAP_CFG read goes out in the first
+  // cycle after it, so that a stale acknowledge of the write shows as wrong data. The interface
+  // keeps every request back until the acknowledge has been low for 7 cycles, and the
+  // acknowledge takes at least two more to cross, so that read waits at least 9 cycles.
+  task automatic host_reset_sweep(input real hclk_ns);
+    real phases [12];
+    int phase_count;
+    int waits;
+    int last_value;
+    int abandoned;
+    int next_value;
+    int resp;
+    bit bad;
+    sweep_hclk_ns = hclk_ns;
+    @(posedge hclk);
+    hclk_half_ns = 0.5 * hclk_ns;
+    repeat (3) @(posedge hclk);
+    cap_config(32'h0082_0103);
+    reg_write(ADDR_RELEASE, 32'd200);
+    u_ahb.clear();
+    u_ahb.push_write(ADDR_RELEASE, 32'd201);
+    bus_run(1'b0);
+    waits = u_ahb.q_waits[0];
+    last_value = 201;
+
+    @(posedge hclk);
+    phases[0] = core_phase($realtime);
+    phase_count = 1;
+    while (phase_count < 12 && phase_distance(core_phase($realtime + phase_count * hclk_ns), phases[0]) > 0.02) begin
+      phases[phase_count] = core_phase($realtime + phase_count * hclk_ns);
+      phase_count = phase_count + 1;
+    end
+
+    for (int ph = 0; ph < phase_count; ph++) begin
+      for (int c = 0; c <= waits + 1; c++) begin
+        for (int length = 1; length <= 2; length++) begin
+          abandoned = 300 + 8 * c + length;
+          next_value = 600 + 8 * c + length;
+          u_ahb.clear();
+          u_ahb.push_write(ADDR_RELEASE, 32'(abandoned));
+          sweep_phase_ns = phases[ph];
+          sweep_edge(0);
+          #(AHB_DRIVE_NS);
+          fork
+            bus_run(1'b1);
+            begin
+              repeat (c) @(posedge hclk);
+              #(0.93 - AHB_DRIVE_NS);
+              hresetn = 1'b0;
+              repeat (length) @(posedge hclk);
+              #(AHB_DRIVE_NS);
+              hresetn = 1'b1;
+            end
+          join
+          resp = u_ahb.q_resp[0];
+          u_ahb.clear();
+          u_ahb.push_read(ADDR_CAP_CFG);
+          u_ahb.push_read(ADDR_RELEASE);
+          u_ahb.push_write(ADDR_RELEASE, 32'(next_value));
+          u_ahb.push_read(ADDR_RELEASE);
+          bus_run(1'b1);
+          bad = resp != RESP_ABORTED && resp != RESP_OKAY;
+          for (int i = 0; i < 4; i++) begin
+            bad = bad || u_ahb.q_resp[i] != RESP_OKAY;
+          end
+          bad = bad || u_ahb.q_waits[0] < 9 || u_ahb.q_rdata[0] != 32'h0082_0103 || u_ahb.q_rdata[3] != 32'(next_value);
+          bad = bad || !(u_ahb.q_rdata[1] == 32'(abandoned) || (resp != RESP_OKAY && u_ahb.q_rdata[1] == 32'(last_value)));
+          if (bad) begin
+            fail($sformatf("hresetn sweep: %0d cycles from cycle %0d of a write of %0d at hclk %0.1f MHz, core phase %0.3f ns: %s; then CAP_CFG %s 0x%08h after %0d waits, ALIGN_RELEASE %s %0d (before %0d), write %s, %s %0d",
+                           length, c, abandoned, 1000.0 / hclk_ns, phases[ph], resp_name(resp),
+                           resp_name(u_ahb.q_resp[0]), u_ahb.q_rdata[0], u_ahb.q_waits[0], resp_name(u_ahb.q_resp[1]),
+                           u_ahb.q_rdata[1], last_value, resp_name(u_ahb.q_resp[2]), resp_name(u_ahb.q_resp[3]),
+                           u_ahb.q_rdata[3]));
+          end
+          last_value = next_value;
+        end
+      end
+    end
+    release_now = last_value;
+    $display("hresetn sweep, hclk %0.1f MHz: %0d wait states, %0d core phases, %0d trials", 1000.0 / hclk_ns, waits,
+             phase_count, phase_count * (waits + 2) * 2);
+  endtask
+
+  task automatic reset_sweep(input int access);
+    sweep_miss_limit = 40;
+    void'($value$plusargs("sweep_miss_limit=%d", sweep_miss_limit));
+    sweep_trials = 0;
+    sweep_errors = 0;
+    if (access == SWEEP_FIR) begin
+      logic [31:0] status;
+      read_status(status);
+      if (status[ST_FIR_BANK]) begin
+        fail("bench: the FIR sweep expects bank 0 active");
+      end
+    end
+    sweep_segment(access, 2.0);
+    sweep_segment(access, 3.2);
+    sweep_segment(access, 4.0);
+    @(posedge hclk);
+    hclk_half_ns = HCLK_HALF_NS;
+    repeat (3) @(posedge hclk);
+  endtask
+
+  //--------------------------------------------------------------------------------------------
   // runs
 
   task automatic print_latency_figure();
@@ -3374,6 +3836,18 @@
 
     // hclk side reset with an access in its first cycle
     reset_host();
+
+    // short core resets met by a setting and a coefficient write
+    reset_sweep(SWEEP_RELEASE);
+    reset_sweep(SWEEP_FIR);
+
+    // short hclk side resets met by a setting write
+    host_reset_sweep(2.0);
+    host_reset_sweep(3.2);
+    host_reset_sweep(4.0);
+    @(posedge hclk);
+    hclk_half_ns = HCLK_HALF_NS;
+    repeat (3) @(posedge hclk);
   endtask
 
   // capture buffers, triggered with and without a window
@@ -3467,6 +3941,16 @@
       end
     end
     expect_frames_checked(4);
+
+    // short core resets met by a capture read, with words of the last captures to read
+    sweep_cap_addr[0] = ADDR_CAP0 + 32'h18;
+    sweep_cap_addr[1] = ADDR_CAP1 + 32'h2C;
+    reg_read(sweep_cap_addr[0], sweep_cap_word[0]);
+    reg_read(sweep_cap_addr[1], sweep_cap_word[1]);
+    if (sweep_cap_word[0] == sweep_cap_word[1]) begin
+      fail($sformatf("bench: both capture words of the reset sweep read %08h", sweep_cap_word[0]));
+    end
+    reset_sweep(SWEEP_CAPTURE);
   endtask
 
   // lane phases drifting over a long run, then past what the buffer absorbs
