// Core end of the register handshake and the core-side registers
//
// A request from ahb_regs is taken once it has been seen low since the last core reset, copied
// into core registers and executed. Settings complete at once. Coefficient, capture and command
// accesses wait here until the unit behind them is done, so the acknowledge is raised only when
// the access has taken effect. The acknowledge then holds read data and error until the request
// falls.
module core_regs
  import degu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // handshake with ahb_regs
  input  logic                  req,
  input  logic [12:0]           req_addr,
  input  logic                  req_write,
  input  logic [31:0]           req_wdata,
  output logic                  ack,
  output logic [31:0]           rdata,
  output logic                  err,
  output logic                  in_reset,

  // settings
  output logic                  ctrl_window,
  output logic [9:0]            align_release,
  output logic [1:0]            cap0_part,
  output logic                  cap0_auto,
  output logic                  cap1_mode,
  output logic                  cap1_auto,
  output logic [7:0]            cap1_channel,

  // alignment and window
  output logic                  arm,
  output logic                  eq_swap,
  input  logic                  eq_settled,
  input  logic                  eq_bank,
  input  logic                  armed,
  input  logic                  realigning,
  input  logic                  lanes_aligned,
  input  logic                  window_active,
  input  logic                  dp_run,
  input  logic [3:0]            link_up,
  input  logic [3:0]            lane_fault,
  input  logic [3:0]            align_late,
  input  logic [3:0]            arrival_valid,
  input  logic [3:0][9:0]       arrival,

  // prototype coefficients
  output logic                  fir_req,
  output logic                  fir_write,
  output logic [5:0]            fir_addr,
  output logic [63:0]           fir_wdata,
  input  logic                  fir_grant,
  input  logic                  fir_rvalid,
  input  logic [63:0]           fir_rdata,
  output logic                  fir_swap_req,
  input  logic                  fir_swap_done,
  input  logic                  fir_bank,

  // equalizer coefficient writes, one register set per partition
  output logic [3:0]            eq_wr_en,
  output logic [3:0][6:0]       eq_wr_addr,
  output logic [3:0][63:0]      eq_wr_data,

  // capture
  output logic                  cap_trig0,
  output logic                  cap_trig1,
  output logic                  cap_cfg_write,
  output logic                  cap_rd_start,
  output logic                  cap_rd_buf,
  output logic [7:0]            cap_rd_addr,
  input  logic                  cap_rd_done,
  input  logic                  cap_rd_err,
  input  logic [63:0]           cap_rd_data,
  input  logic [1:0]            cap_busy,
  input  logic [1:0]            cap_done,
  input  logic [8:0]            cap_count0,
  input  logic [8:0]            cap_count1
);

  typedef enum logic [1:0] {
    C_IDLE,
    C_EXEC,
    C_WAIT,
    C_ACK
  } cstate_t;

  cstate_t     state;
  logic        req_sync;
  logic        idle_seen;
  logic [2:0]  reset_count;
  logic [12:0] cmd_addr;
  logic        cmd_write;
  logic [31:0] cmd_wdata;
  logic [31:0] fir_stage;
  logic [31:0] eq_stage;
  logic        fir_read_wait;
  logic        eq_wait;
  logic        cap_wait;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk     (clk),
    .async_in(req),
    .sync_out(req_sync)
  );

  // reset status, stretched so that hclk always sees a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 3'd0;
      in_reset <= 1'b1;
    end else if (in_reset) begin
      reset_count <= reset_count + 3'd1;
      if (reset_count == 3'd6) begin
        in_reset <= 1'b0;
      end
    end
  end

  // a request left over from before a core reset is never executed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else if (!req_sync) begin
      idle_seen <= 1'b1;
    end
  end

  // decode of the taken access
  logic [15:0] byte_addr;
  logic        half;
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
  logic        exec;
  logic        take;

  assign byte_addr = {1'b0, cmd_addr, 2'b00};
  assign half = cmd_addr[0];
  assign hit_ctrl = byte_addr == ADDR_CTRL;
  assign hit_cmd = byte_addr == ADDR_CMD;
  assign hit_status = byte_addr == ADDR_STATUS;
  assign hit_release = byte_addr == ADDR_ALIGN_RELEASE;
  assign hit_arrival = byte_addr[15:4] == ADDR_ALIGN_ARRIVAL[15:4];
  assign hit_cap_cfg = byte_addr == ADDR_CAP_CFG;
  assign hit_cap_count = byte_addr == ADDR_CAP_COUNT;
  assign hit_fir = byte_addr[15:9] == ADDR_FIR_COEF[15:9];
  assign hit_eq = byte_addr[15:11] == ADDR_EQ_COEF[15:11];
  assign hit_cap = byte_addr[15:12] == ADDR_CAP0[15:12];
  assign exec = state == C_EXEC;
  assign take = (state == C_IDLE) && req_sync && idle_seen && !in_reset;

  // one-cycle commands
  logic eq_write_now;

  assign arm = exec && hit_cmd && cmd_write && cmd_wdata[0];
  assign eq_swap = exec && hit_cmd && cmd_write && cmd_wdata[2];
  assign cap_trig0 = exec && hit_cmd && cmd_write && cmd_wdata[3];
  assign cap_trig1 = exec && hit_cmd && cmd_write && cmd_wdata[4];
  assign cap_cfg_write = exec && hit_cap_cfg && cmd_write;
  assign cap_rd_start = exec && hit_cap && !cmd_write;
  assign eq_write_now = exec && hit_eq && cmd_write && half;

  assign cap_rd_buf = cmd_addr[9];
  assign cap_rd_addr = cmd_addr[8:1];
  assign fir_addr = cmd_addr[6:1];
  assign fir_write = cmd_write;
  assign fir_wdata = {cmd_wdata, fir_stage};

  // register read values
  logic [31:0] status_word;
  logic [31:0] reg_rdata;
  logic [9:0]  release_value;

  assign status_word = {4'd0, cap_done, cap_busy, 2'd0, eq_bank, fir_bank, align_late, lane_fault,
                        link_up, 3'd0, dp_run, window_active, lanes_aligned, realigning, armed};

  always_comb begin
    reg_rdata = 32'd0;
    if (hit_ctrl) begin
      reg_rdata[0] = ctrl_window;
    end
    if (hit_status) begin
      reg_rdata = status_word;
    end
    if (hit_release) begin
      reg_rdata[9:0] = align_release;
    end
    if (hit_arrival) begin
      reg_rdata[31] = arrival_valid[cmd_addr[1:0]];
      reg_rdata[9:0] = arrival[cmd_addr[1:0]];
    end
    if (hit_cap_cfg) begin
      reg_rdata[1:0] = cap0_part;
      reg_rdata[4] = cap0_auto;
      reg_rdata[8] = cap1_mode;
      reg_rdata[12] = cap1_auto;
      reg_rdata[23:16] = cap1_channel;
    end
    if (hit_cap_count) begin
      reg_rdata[8:0] = cap_count0;
      reg_rdata[24:16] = cap_count1;
    end
  end

  // the release point must stay inside the count range
  always_comb begin
    release_value = cmd_wdata[9:0];
    if (release_value == 10'd0) begin
      release_value = 10'd1;
    end
    if (release_value == 10'd1023) begin
      release_value = 10'd1022;
    end
  end

  // access sequence
  logic wait_done;

  assign wait_done = !fir_req && !fir_read_wait && !fir_swap_req && !eq_wait && !cap_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= C_IDLE;
      ack <= 1'b0;
      err <= 1'b0;
      fir_req <= 1'b0;
      fir_read_wait <= 1'b0;
      fir_swap_req <= 1'b0;
      eq_wait <= 1'b0;
      cap_wait <= 1'b0;
    end else begin
      case (state)
        C_IDLE: begin
          if (take) begin
            state <= C_EXEC;
          end
        end
        C_EXEC: begin
          err <= 1'b0;
          if (hit_cmd && cmd_write) begin
            fir_swap_req <= cmd_wdata[1];
            eq_wait <= cmd_wdata[2];
            state <= C_WAIT;
          end else if (hit_fir && (half || !cmd_write)) begin
            fir_req <= 1'b1;
            state <= C_WAIT;
          end else if (hit_cap && !cmd_write) begin
            cap_wait <= 1'b1;
            state <= C_WAIT;
          end else begin
            err <= !(hit_ctrl || hit_status || hit_release || hit_arrival || hit_cap_cfg
                     || hit_cap_count || hit_fir || hit_eq);
            ack <= 1'b1;
            state <= C_ACK;
          end
        end
        // a request withdrawn by hresetn is abandoned
        C_WAIT: begin
          if (!req_sync) begin
            fir_req <= 1'b0;
            fir_read_wait <= 1'b0;
            fir_swap_req <= 1'b0;
            eq_wait <= 1'b0;
            cap_wait <= 1'b0;
            state <= C_IDLE;
          end else begin
            if (fir_grant) begin
              fir_req <= 1'b0;
              fir_read_wait <= !cmd_write;
            end
            if (fir_rvalid) begin
              fir_read_wait <= 1'b0;
            end
            if (fir_swap_done) begin
              fir_swap_req <= 1'b0;
            end
            if (eq_settled) begin
              eq_wait <= 1'b0;
            end
            if (cap_rd_done) begin
              cap_wait <= 1'b0;
              err <= cap_rd_err;
            end
            if (wait_done) begin
              ack <= 1'b1;
              state <= C_ACK;
            end
          end
        end
        C_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // request copy and read data
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_addr <= req_addr;
      cmd_write <= req_write;
      cmd_wdata <= req_wdata;
    end
    if (exec) begin
      rdata <= reg_rdata;
    end
    if (fir_rvalid) begin
      rdata <= half ? fir_rdata[63:32] : fir_rdata[31:0];
    end
    if (cap_rd_done) begin
      rdata <= half ? cap_rd_data[63:32] : cap_rd_data[31:0];
    end
  end

  // staged low halves
  always_ff @(posedge clk) begin
    if (exec && hit_fir && cmd_write && !half) begin
      fir_stage <= cmd_wdata;
    end
    if (exec && hit_eq && cmd_write && !half) begin
      eq_stage <= cmd_wdata;
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_window <= 1'b0;
      align_release <= ALIGN_RELEASE_RESET;
      cap0_part <= 2'd0;
      cap0_auto <= 1'b0;
      cap1_mode <= 1'b0;
      cap1_auto <= 1'b0;
      cap1_channel <= 8'd0;
    end else if (exec && cmd_write) begin
      if (hit_ctrl) begin
        ctrl_window <= cmd_wdata[0];
      end
      if (hit_release) begin
        align_release <= release_value;
      end
      if (hit_cap_cfg) begin
        cap0_part <= cmd_wdata[1:0];
        cap0_auto <= cmd_wdata[4];
        cap1_mode <= cmd_wdata[8];
        cap1_auto <= cmd_wdata[12];
        cap1_channel <= cmd_wdata[23:16];
      end
    end
  end

  // equalizer write registers beside the partition pins, each clocked only for its own writes
  logic [3:0] eq_select;
  logic [3:0] eq_clk;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eq_select[p] = eq_write_now && (cmd_addr[8:7] == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_wr_en <= 4'd0;
    end else begin
      eq_wr_en <= eq_select;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_eq_port
    clock_gate u_eq_gate (
      .clk      (clk),
      .enable   (eq_select[p] || !rst_n),
      .test_en  (test_mode),
      .gated_clk(eq_clk[p])
    );

    always_ff @(posedge eq_clk[p]) begin
      eq_wr_addr[p] <= {!eq_bank, cmd_addr[6:1]};
      eq_wr_data[p] <= {cmd_wdata, eq_stage};
    end
  end

endmodule
