--- a/tb/degu_chn_tb.sv
+++ b/tb/degu_chn_tb.sv
@@ -516,6 +516,15 @@
     endcase
   endtask
 
+  task automatic wait_lane_edge(input int p);
+    case (p)
+      0: @(posedge lane_clk[0]);
+      1: @(posedge lane_clk[1]);
+      2: @(posedge lane_clk[2]);
+      default: @(posedge lane_clk[3]);
+    endcase
+  endtask
+
   task automatic wait_lane_idle(input int p);
     while (lane_busy(p)) begin
       @(posedge core_clk);
@@ -1450,6 +1459,8 @@
   bit     double_arm;
   int     strobe_cycles;
   int     strobe_delay;
+  int     strobe_lane;
+  real    strobe_ns;
   bit     watch_release;
   int     watch_lead;
   int     armed_lane_reset;
@@ -1557,7 +1568,13 @@
     end
     wait_cycles(strobe_delay + 1);
     strobe_delay = 0;
+    if (strobe_lane >= 0) begin
+      wait_lane_edge(strobe_lane);
+      @(posedge core_clk);
+      strobe_lane = -1;
+    end
     t_s = $realtime + CORE_NS;
+    strobe_ns = t_s;
     for (int p = 0; p < 4; p++) begin
       marker_due_ns[p] = t_s + lead_ns + lane_offset_ns[p];
       lane_schedule_marker(p, marker_due_ns[p]);
@@ -3257,6 +3274,100 @@
   endtask
 
   //--------------------------------------------------------------------------------------------
+  // ALIGN_ARRIVALn of late lanes
+
+  localparam int ARRIVAL_READ_CYCLES = 400;
+  localparam int ARRIVAL_LEAD_WORDS = 15;
+  localparam int ARRIVAL_LATE_WORDS = 20;
+  localparam logic [31:0] ARRIVAL_STATUS_MASK = 32'h000F_F01F;
+
+  int  reference_arrival [4];
+  real reference_launch_ns [4];
+
+  // Every miss of these cases begins with "arrival:", so that a partition that drops the marker of
+  // a late lane can be told from a run that fails for any other reason.
+  function automatic void arrival_miss(input string text);
+    fail({"arrival: ", text});
+  endfunction
+
+  // The strobe follows a lane 0 edge by one to two core cycles, and lane 0's marker falls due 0.5
+  // to 1.5 core cycles ahead of the edge that launches it. While no lane phase moves, every
+  // attempt then repeats the reference's timing, and a marker sent n lane words later reads 4n
+  // counts later.
+  task automatic arrival_timing();
+    fixed_lead_ns = (4.0 * ARRIVAL_LEAD_WORDS - 2.5) * CORE_NS;
+    strobe_lane = 0;
+  endtask
+
+  task automatic arrival_reference(input int release_count);
+    bit ok;
+    arrival_timing();
+    align(release_count, 1'b1, 4'h0, 4.0, 1'b0, ok);
+    for (int p = 0; p < 4; p++) begin
+      reference_arrival[p] = int'(last_arrival[p][9:0]);
+      reference_launch_ns[p] = lane_marker_launch(p) - strobe_ns;
+      if (!last_arrival[p][31]) begin
+        arrival_miss($sformatf("reference alignment: ALIGN_ARRIVAL%0d 0x%08h has no valid count", p, last_arrival[p]));
+      end
+    end
+    $display("arrival reference: ALIGN_RELEASE %0d, readings %0d %0d %0d %0d", release_count,
+             reference_arrival[0], reference_arrival[1], reference_arrival[2], reference_arrival[3]);
+  endtask
+
+  // A failed attempt with the given lanes late. STATUS and every ALIGN_ARRIVALn are read long
+  // after the release check, when the latest marker has reached the head of its buffer.
+  task automatic arrival_late_attempt(input int release_count, input logic [3:0] late_lanes, input string what);
+    bit ok;
+    logic [31:0] status;
+    logic [31:0] arrival;
+    logic [31:0] expected;
+    real moved;
+    int words;
+    int count;
+    string role;
+    arrival_timing();
+    align(release_count, 1'b0, late_lanes, 4.0, 1'b0, ok);
+    wait_until_cycle(cur_s + release_count + 3 + ARRIVAL_READ_CYCLES);
+
+    // Failed check, late lanes only. The late lane's buffer fills after its marker, and that
+    // fault must not show, because the top never reached ALIGNED.
+    read_status(status);
+    expected = {12'h0, late_lanes, 16'h0};
+    if ((status & ARRIVAL_STATUS_MASK) != expected) begin
+      arrival_miss($sformatf("%s: STATUS 0x%08h %0d cycles after the release, expected 0x%08h under mask 0x%08h (ALIGN_LATE %04b, LANE_FAULT 0000, not ARMED, not ALIGNED, window closed)",
+                             what, status, ARRIVAL_READ_CYCLES, expected, ARRIVAL_STATUS_MASK, late_lanes));
+    end
+
+    // every marker recorded at the count that the reference predicts
+    for (int p = 0; p < 4; p++) begin
+      moved = (lane_marker_launch(p) - strobe_ns - reference_launch_ns[p]) / LANE_NS;
+      words = int'($floor(moved + 0.5));
+      count = reference_arrival[p] + 4 * words;
+      if (moved - real'(words) > 0.001 || real'(words) - moved > 0.001) begin
+        arrival_miss($sformatf("%s: bench timing, lane %0d marker moved by %0.4f lane words against the reference",
+                               what, p, moved));
+      end else if (late_lanes[p] && count <= release_count) begin
+        arrival_miss($sformatf("%s: bench timing, lane %0d meant to be late is predicted at count %0d with ALIGN_RELEASE %0d",
+                               what, p, count, release_count));
+      end else if (!late_lanes[p] && (count > release_count || release_count - count > 22)) begin
+        arrival_miss($sformatf("%s: bench timing, lane %0d meant to be in time is predicted at count %0d with ALIGN_RELEASE %0d",
+                               what, p, count, release_count));
+      end
+      expected = 32'h8000_0000 | 32'(count);
+      role = "in-time";
+      if (late_lanes[p]) begin
+        role = "late";
+      end
+      reg_read(ADDR_ARRIVAL + 32'(4 * p), arrival);
+      if (arrival != expected) begin
+        arrival_miss($sformatf("%s: ALIGN_ARRIVAL%0d reads 0x%08h %0d cycles after the release, expected 0x%08h (%s marker at the head at count %0d, ALIGN_RELEASE %0d)",
+                               what, p, arrival, ARRIVAL_READ_CYCLES, expected, role, count, release_count));
+      end
+    end
+    $display("%s: ALIGN_RELEASE %0d, STATUS 0x%08h", what, release_count, status);
+  endtask
+
+  //--------------------------------------------------------------------------------------------
   // runs
 
   task automatic print_latency_figure();
@@ -3391,6 +3502,8 @@
     int lowest [4];
     int highest [4];
     int chosen;
+    int release_late;
+    int release_in_time;
     bit ok;
     startup(1'b1);
     load_active_a();
@@ -3496,6 +3609,28 @@
         fail("a marker more than five cycles after its slot still aligned");
       end
     end
+
+    // A failed attempt still records the markers of its late lanes: lane 0 one count late, then
+    // lane 2 some 70 counts late. R is set from a reference alignment at the same timing, whose
+    // R of 73 lies a few counts above lane 0's reading.
+    set_offsets(0.0, -7.6, -9.3, -8.4);
+    arrival_reference(RELEASE_RESET + 9);
+    release_late = reference_arrival[0] - 1;
+    arrival_late_attempt(release_late, 4'b0001, "lane 0 one count late");
+    release_in_time = reference_arrival[0] + 2;
+    set_offsets(0.0, -7.6, -9.3 + ARRIVAL_LATE_WORDS * LANE_NS, -8.4);
+    arrival_late_attempt(release_in_time, 4'b0100, "lane 2 far late");
+
+    // the next arm with the lanes in time aligns
+    set_offsets(0.0, -7.6, -9.3, -8.4);
+    arrival_timing();
+    align(release_in_time, 1'b1, 4'h0, 4.0, 1'b0, ok);
+    wait_first_beat(3000);
+    report_marker_latency();
+    wait_output_frame(first_beat_frame + 1);
+    fixed_lead_ns = -1.0;
+
+    // back to the reset setting
     set_offsets(-1.0, -14.0, -5.0, 0.0);
     align(RELEASE_RESET, 1'b1, 4'h0, 4.0, 1'b0, ok);
     wait_first_beat(3000);
@@ -4530,6 +4665,8 @@
     double_arm = 1'b0;
     strobe_cycles = 1;
     strobe_delay = 0;
+    strobe_lane = -1;
+    strobe_ns = 0.0;
     watch_release = 1'b0;
     watch_lead = 0;
     armed_lane_reset = -1;
