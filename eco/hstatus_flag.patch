--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -50,6 +50,8 @@
   logic        reg_clk_en;
   logic [31:0] scratch;
   logic        scratch_write;
+  logic        hstatus_write;
+  logic        core_reset_seen;
   logic [12:0] bus_addr;
   logic        bus_write;
   logic        error_first;
@@ -109,7 +111,7 @@
   assign hit_eq = addr[15:11] == ADDR_EQ_COEF[15:11];
   assign hit_cap = addr[15:12] == ADDR_CAP0[15:12];
 
-  assign read_only = hit_id | hit_hstatus | hit_status | hit_arrival | hit_cap_count | hit_cap;
+  assign read_only = hit_id | hit_status | hit_arrival | hit_cap_count | hit_cap;
   assign write_only = hit_cmd | hit_eq;
   assign is_core = hit_ctrl | hit_cmd | hit_status | hit_release | hit_arrival | hit_cap_cfg
                  | hit_cap_count | hit_fir | hit_eq | hit_cap;
@@ -207,7 +209,7 @@
     if (hit_scratch) begin
       local_rdata = scratch_write ? hwdata : scratch;
     end else if (hit_hstatus) begin
-      local_rdata = {31'd0, core_reset_sync};
+      local_rdata = {30'd0, core_reset_seen, core_reset_sync};
     end else begin
       local_rdata = ID_VALUE;
     end
@@ -219,8 +221,10 @@
       hresp_q <= 1'b0;
       error_first <= 1'b0;
       scratch_write <= 1'b0;
+      hstatus_write <= 1'b0;
     end else begin
       scratch_write <= accept_local && hwrite && hit_scratch;
+      hstatus_write <= accept_local && hwrite && hit_hstatus;
       if (abort || (complete && core_err)) begin
         hreadyout_q <= 1'b0;
         hresp_q <= 1'b1;
@@ -255,6 +259,15 @@
     end
   end
 
+  // hresetn sets the flag too, because a core reset can pass unseen while the hclk side is in reset
+  always_ff @(posedge hclk) begin
+    if (!hresetn || core_reset_sync) begin
+      core_reset_seen <= 1'b1;
+    end else if (hstatus_write && hwdata[1]) begin
+      core_reset_seen <= 1'b0;
+    end
+  end
+
   assign hrdata = hrdata_q;
   assign hreadyout = hreadyout_q;
   assign hresp = hresp_q;
