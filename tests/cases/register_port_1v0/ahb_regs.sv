// AHB-Lite slave and the hclk register file
//
// ID, SCRATCH and HSTATUS answer with no wait states. Every other mapped address is a core-side
// access: we hold its address and write data in the register file, raise a four-phase request
// towards core_regs and keep HREADYOUT low until the synchronized acknowledge returns. Map errors
// and core resets are answered here with the two-cycle ERROR response.
module ahb_regs
  import degu_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,

  // AHB-Lite
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core-side handshake
  output logic        core_req,
  output logic [12:0] core_addr,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    H_IDLE,
    H_WDATA,
    H_LAUNCH,
    H_WAIT
  } hstate_t;

  hstate_t     state;
  logic        ack_sync;
  logic        core_reset_sync;
  logic        reg_clk;
  logic        reg_clk_en;
  logic [31:0] scratch;
  logic        scratch_write;
  logic        error_first;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  // crossings from the core
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk     (hclk),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk     (hclk),
    .async_in(core_in_reset),
    .sync_out(core_reset_sync)
  );

  // address decode
  logic [15:0] addr;
  logic        word_access;
  logic        hit_id;
  logic        hit_scratch;
  logic        hit_hstatus;
  logic        hit_ctrl;
  logic        hit_cmd;
  logic        hit_status;
  logic        hit_release;
  logic        hit_arrival;
  logic        hit_cap_cfg;
  logic        hit_cap_count;
  logic        hit_fir;
  logic        hit_eq;
  logic        hit_cap;
  logic        read_only;
  logic        write_only;
  logic        is_core;
  logic        mapped;
  logic        map_error;

  assign addr = haddr[15:0];
  assign word_access = (hsize == 3'b010) && (addr[1:0] == 2'b00);

  assign hit_id = addr == ADDR_ID;
  assign hit_scratch = addr == ADDR_SCRATCH;
  assign hit_hstatus = addr == ADDR_HSTATUS;
  assign hit_ctrl = addr == ADDR_CTRL;
  assign hit_cmd = addr == ADDR_CMD;
  assign hit_status = addr == ADDR_STATUS;
  assign hit_release = addr == ADDR_ALIGN_RELEASE;
  assign hit_arrival = addr[15:4] == ADDR_ALIGN_ARRIVAL[15:4];
  assign hit_cap_cfg = addr == ADDR_CAP_CFG;
  assign hit_cap_count = addr == ADDR_CAP_COUNT;
  assign hit_fir = addr[15:9] == ADDR_FIR_COEF[15:9];
  assign hit_eq = addr[15:11] == ADDR_EQ_COEF[15:11];
  assign hit_cap = addr[15:12] == ADDR_CAP0[15:12];

  assign read_only = hit_id | hit_hstatus | hit_status | hit_arrival | hit_cap_count | hit_cap;
  assign write_only = hit_cmd | hit_eq;
  assign is_core = hit_ctrl | hit_cmd | hit_status | hit_release | hit_arrival | hit_cap_cfg
                 | hit_cap_count | hit_fir | hit_eq | hit_cap;
  assign mapped = is_core | hit_id | hit_scratch | hit_hstatus;
  assign map_error = !word_access || !mapped || (hwrite && read_only) || (!hwrite && write_only);

  // transfer classes in the address phase
  logic accept;
  logic accept_error;
  logic accept_core;
  logic accept_local;

  assign accept = hsel && hready && htrans[1];
  assign accept_error = accept && (map_error || (is_core && core_reset_sync));
  assign accept_core = accept && !map_error && is_core && !core_reset_sync;
  assign accept_local = accept && !map_error && !is_core;

  // After hresetn the core may still finish or abandon an access of the old bus cycle, and its
  // acknowledge can still be in the synchronizer. We raise no request until the acknowledge has
  // stayed low for seven cycles, far longer than the core needs to see the request fall.
  logic [2:0] settle_count;
  logic       settled;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 3'd0;
      settled <= 1'b0;
    end else if (!settled) begin
      if (ack_sync) begin
        settle_count <= 3'd0;
      end else begin
        settle_count <= settle_count + 3'd1;
      end
      if (!ack_sync && (settle_count == 3'd6)) begin
        settled <= 1'b1;
      end
    end
  end

  // core access progress
  logic launch_ok;
  logic waiting;
  logic abort;
  logic complete;

  assign launch_ok = settled && !ack_sync;
  assign waiting = state != H_IDLE;
  assign abort = waiting && core_reset_sync;
  assign complete = (state == H_WAIT) && ack_sync && !core_reset_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= H_IDLE;
      core_req <= 1'b0;
    end else if (abort) begin
      state <= H_IDLE;
      core_req <= 1'b0;
    end else begin
      case (state)
        H_IDLE: begin
          if (accept_core && hwrite) begin
            state <= H_WDATA;
          end else if (accept_core && launch_ok) begin
            state <= H_WAIT;
            core_req <= 1'b1;
          end else if (accept_core) begin
            state <= H_LAUNCH;
          end
        end
        H_WDATA, H_LAUNCH: begin
          if (launch_ok) begin
            state <= H_WAIT;
            core_req <= 1'b1;
          end else begin
            state <= H_LAUNCH;
          end
        end
        H_WAIT: begin
          if (ack_sync) begin
            state <= H_IDLE;
            core_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // response
  logic [31:0] local_rdata;

  always_comb begin
    if (hit_scratch) begin
      local_rdata = scratch_write ? hwdata : scratch;
    end else if (hit_hstatus) begin
      local_rdata = {31'd0, core_reset_sync};
    end else begin
      local_rdata = ID_VALUE;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      error_first <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= accept_local && hwrite && hit_scratch;
      if (abort || (complete && core_err)) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b1;
        error_first <= 1'b1;
      end else if (complete) begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
        error_first <= 1'b0;
      end else if (error_first) begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b1;
        error_first <= 1'b0;
      end else if (accept_error) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b1;
        error_first <= 1'b1;
      end else if (accept_core || waiting) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b0;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (complete) begin
      hrdata_q <= core_rdata;
    end else if (accept_local && !hwrite) begin
      hrdata_q <= local_rdata;
    end
  end

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

  // register file, clocked only on a load or in reset
  assign reg_clk_en = scratch_write || accept_core || (state == H_WDATA) || !hresetn;

  clock_gate u_reg_gate (
    .clk      (hclk),
    .enable   (reg_clk_en),
    .test_en  (test_mode),
    .gated_clk(reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    if (!hresetn) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= hwdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept_core) begin
      core_addr <= haddr[14:2];
      core_write <= hwrite;
    end
    if (state == H_WDATA) begin
      core_wdata <= hwdata;
    end
  end

endmodule
