--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -1,9 +1,11 @@
 // AHB-Lite slave and the hclk register file
 //
 // ID, SCRATCH and HSTATUS answer with no wait states. Every other mapped address is a core-side
-// access: we hold its address and write data in the register file, raise a four-phase request
-// towards core_regs and keep HREADYOUT low until the synchronized acknowledge returns. Map errors
-// and core resets are answered here with the two-cycle ERROR response.
+// access: we hold its address in the register file, pass address and write data to the request
+// registers as we raise a four-phase request towards core_regs, and keep HREADYOUT low until the
+// synchronized acknowledge returns. Map errors,
+// and core-side accesses that find the core in reset before their request rises, are answered here
+// with the two-cycle ERROR response. Once the request is up, only the core's answer ends the access.
 module ahb_regs
   import degu_pkg::*;
 (
@@ -48,6 +50,8 @@
   logic        reg_clk_en;
   logic [31:0] scratch;
   logic        scratch_write;
+  logic [12:0] bus_addr;
+  logic        bus_write;
   logic        error_first;
   logic        hreadyout_q;
   logic        hresp_q;
@@ -147,14 +151,17 @@
 
   // core access progress
   logic launch_ok;
+  logic launch;
   logic waiting;
   logic abort;
   logic complete;
 
   assign launch_ok = settled && !ack_sync;
   assign waiting = state != H_IDLE;
-  assign abort = waiting && core_reset_sync;
-  assign complete = (state == H_WAIT) && ack_sync && !core_reset_sync;
+  assign abort = ((state == H_WDATA) || (state == H_LAUNCH)) && core_reset_sync;
+  assign complete = (state == H_WAIT) && ack_sync;
+  assign launch = hresetn && launch_ok
+               && (((state == H_IDLE) && accept_core && !hwrite) || (((state == H_WDATA) || (state == H_LAUNCH)) && !abort));
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -253,7 +260,7 @@
   assign hresp = hresp_q;
 
   // register file, clocked only on a load or in reset
-  assign reg_clk_en = scratch_write || accept_core || (state == H_WDATA) || !hresetn;
+  assign reg_clk_en = scratch_write || accept_core || launch || !hresetn;
 
   clock_gate u_reg_gate (
     .clk      (hclk),
@@ -270,12 +277,18 @@
     end
   end
 
+  // The request registers change only at a launch, which waits until the core has seen the last
+  // request fall. A request withdrawn by hresetn can still be taken by the core for a few of its
+  // edges, and must find its own address and data there. Write data is taken from the bus at the
+  // launch, since the data phase is held in wait states until then.
   always_ff @(posedge reg_clk) begin
     if (accept_core) begin
-      core_addr <= haddr[14:2];
-      core_write <= hwrite;
+      bus_addr <= haddr[14:2];
+      bus_write <= hwrite;
     end
-    if (state == H_WDATA) begin
+    if (launch) begin
+      core_addr <= (state == H_IDLE) ? haddr[14:2] : bus_addr;
+      core_write <= (state == H_IDLE) ? hwrite : bus_write;
       core_wdata <= hwdata;
     end
   end
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -1,10 +1,11 @@
 // Core end of the register handshake and the core-side registers
 //
-// A request from ahb_regs is taken once it has been seen low since the last core reset, copied
-// into core registers and executed. Settings complete at once. Coefficient, capture and command
-// accesses wait here until the unit behind them is done, so the acknowledge is raised only when
-// the access has taken effect. The acknowledge then holds read data and error until the request
-// falls.
+// A request from ahb_regs is taken once the previous acknowledge has fallen, copied into core
+// registers and executed. Settings complete at once. Coefficient, capture and command accesses
+// wait here until the unit behind them is done, so the acknowledge is raised only when the access
+// has taken effect. The acknowledge then holds read data and error until the request falls, and a
+// core reset leaves it standing: a request that meets the reset before its acknowledge is answered
+// with an error while the reset lasts.
 module core_regs
   import degu_pkg::*;
 (
@@ -89,7 +90,6 @@
 
   cstate_t     state;
   logic        req_sync;
-  logic        idle_seen;
   logic [2:0]  reset_count;
   logic [12:0] cmd_addr;
   logic        cmd_write;
@@ -119,15 +119,6 @@
     end
   end
 
-  // a request left over from before a core reset is never executed
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      idle_seen <= 1'b0;
-    end else if (!req_sync) begin
-      idle_seen <= 1'b1;
-    end
-  end
-
   // decode of the taken access
   logic [15:0] byte_addr;
   logic        half;
@@ -157,7 +148,7 @@
   assign hit_eq = byte_addr[15:11] == ADDR_EQ_COEF[15:11];
   assign hit_cap = byte_addr[15:12] == ADDR_CAP0[15:12];
   assign exec = state == C_EXEC;
-  assign take = (state == C_IDLE) && req_sync && idle_seen && !in_reset;
+  assign take = (state == C_IDLE) && req_sync && !ack && !in_reset;
 
   // one-cycle commands
   logic eq_write_now;
@@ -228,19 +219,28 @@
 
   assign wait_done = !fir_req && !fir_read_wait && !fir_swap_req && !eq_wait && !cap_wait;
 
+  // Acknowledge and error are not reset. A request seen in reset is answered with an error
+  // unless it was acknowledged before, because nothing of it can still take effect.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= C_IDLE;
-      ack <= 1'b0;
-      err <= 1'b0;
       fir_req <= 1'b0;
       fir_read_wait <= 1'b0;
       fir_swap_req <= 1'b0;
       eq_wait <= 1'b0;
       cap_wait <= 1'b0;
+      if (!req_sync) begin
+        ack <= 1'b0;
+      end else if (!ack) begin
+        ack <= 1'b1;
+        err <= 1'b1;
+      end
     end else begin
       case (state)
         C_IDLE: begin
+          if (!req_sync) begin
+            ack <= 1'b0;
+          end
           if (take) begin
             state <= C_EXEC;
           end
@@ -291,7 +291,8 @@
               cap_wait <= 1'b0;
               err <= cap_rd_err;
             end
-            if (wait_done) begin
+            // a coefficient word is stored from the grant on, so it is acknowledged there
+            if (wait_done || (fir_req && fir_grant && cmd_write)) begin
               ack <= 1'b1;
               state <= C_ACK;
             end
@@ -325,12 +326,13 @@
     end
   end
 
-  // staged low halves
+  // Staged low halves. They are not reset, so a write that meets the reset must not load them:
+  // it is answered with an error.
   always_ff @(posedge clk) begin
-    if (exec && hit_fir && cmd_write && !half) begin
+    if (exec && rst_n && hit_fir && cmd_write && !half) begin
       fir_stage <= cmd_wdata;
     end
-    if (exec && hit_eq && cmd_write && !half) begin
+    if (exec && rst_n && hit_eq && cmd_write && !half) begin
       eq_stage <= cmd_wdata;
     end
   end
