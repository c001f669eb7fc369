// AHB-Lite master with pipelined transfers and a second slave on the bus
module tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1fs;

  localparam int DEPTH = 64;
  localparam real DRIVE_NS = 0.3;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_HUNG = 3;

  // transfer queue
  logic [31:0] q_addr [DEPTH];
  logic [31:0] q_wdata [DEPTH];
  logic [1:0]  q_trans [DEPTH];
  logic [2:0]  q_size [DEPTH];
  bit          q_write [DEPTH];
  bit          q_select [DEPTH];
  int          q_other_waits [DEPTH];
  int          q_resp [DEPTH];
  logic [31:0] q_rdata [DEPTH];
  int          q_waits [DEPTH];
  real         q_start_ns [DEPTH];
  real         q_done_ns [DEPTH];
  int          queued;

  int          wait_limit;
  int          protocol_errors;
  string       last_protocol_error;
  bit          busy;

  // second slave's wait states during its data phase
  bit          other_phase;
  int          other_left;

  assign hready = other_phase ? (other_left == 0) : hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = 32'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'h0;
    queued = 0;
    wait_limit = 600;
    protocol_errors = 0;
    last_protocol_error = "";
    busy = 1'b0;
    other_phase = 1'b0;
    other_left = 0;
    for (int i = 0; i < DEPTH; i++) begin
      q_addr[i] = 32'h0;
      q_wdata[i] = 32'h0;
      q_trans[i] = IDLE;
      q_size[i] = 3'b010;
      q_write[i] = 1'b0;
      q_select[i] = 1'b0;
      q_other_waits[i] = 0;
      q_resp[i] = RESP_OKAY;
      q_rdata[i] = 32'h0;
      q_waits[i] = 0;
      q_start_ns[i] = 0.0;
      q_done_ns[i] = 0.0;
    end
  end

  // queue building
  task automatic clear();
    queued = 0;
  endtask

  task automatic push(input logic [1:0] trans, input bit write, input logic [31:0] addr,
                      input logic [31:0] wdata, input logic [2:0] size, input bit select,
                      input int other_waits);
    q_trans[queued] = trans;
    q_write[queued] = write;
    q_addr[queued] = addr;
    q_wdata[queued] = wdata;
    q_size[queued] = size;
    q_select[queued] = select;
    q_other_waits[queued] = other_waits;
    q_resp[queued] = RESP_OKAY;
    q_rdata[queued] = 32'h0;
    q_waits[queued] = 0;
    q_start_ns[queued] = -1.0;
    q_done_ns[queued] = -1.0;
    queued = queued + 1;
  endtask

  task automatic push_write(input logic [31:0] addr, input logic [31:0] wdata);
    push(NONSEQ, 1'b1, addr, wdata, 3'b010, 1'b1, 0);
  endtask

  task automatic push_read(input logic [31:0] addr);
    push(NONSEQ, 1'b0, addr, 32'h0, 3'b010, 1'b1, 0);
  endtask

  function automatic void protocol_error(input string text);
    protocol_errors = protocol_errors + 1;
    last_protocol_error = text;
    $display("ERROR %0.3f ns [ahb]: %s", $realtime, text);
  endfunction

  task automatic drive_address(input int slot);
    if (slot < 0) begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      haddr = 32'h0;
    end else begin
      hsel = q_select[slot];
      htrans = q_trans[slot];
      hwrite = q_write[slot];
      haddr = q_addr[slot];
      hsize = q_size[slot];
      hburst = 3'($urandom);
      hprot = 4'($urandom);
    end
  endtask

  // Runs the queue back to back. With now = 1 the caller is just after an hclk edge and the
  // first address phase goes out at once; otherwise the next edge is awaited first. One process
  // serves every caller, so that the transfer engine is built once.
  bit run_request;
  bit run_now;

  task automatic execute(input bit now);
    run_now = now;
    run_request = 1'b1;
    wait (!run_request);
  endtask

  initial begin
    run_request = 1'b0;
    run_now = 1'b0;
    forever begin
      wait (run_request);
      serve(run_now);
      run_request = 1'b0;
    end
  end

  task automatic serve(input bit now);
    int next;
    int address_slot;
    int data_slot;
    int waited;
    bit ready_sampled;
    bit error_first;
    busy = 1'b1;
    next = 0;
    address_slot = -1;
    data_slot = -1;
    waited = 0;
    error_first = 1'b0;
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
    if (queued > 0) begin
      address_slot = 0;
      next = 1;
    end
    drive_address(address_slot);
    while (address_slot >= 0 || data_slot >= 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        for (int i = 0; i < queued; i++) begin
          if (i >= next - 1 || i == data_slot) begin
            q_resp[i] = RESP_ABORTED;
          end
        end
        other_phase = 1'b0;
        #(DRIVE_NS);
        drive_address(-1);
        busy = 1'b0;
        return;
      end
      ready_sampled = hready;

      // data phase
      if (data_slot >= 0) begin
        if (!ready_sampled) begin
          q_waits[data_slot] = q_waits[data_slot] + 1;
          waited = waited + 1;
          if (q_select[data_slot]) begin
            if (error_first) begin
              protocol_error($sformatf("first ERROR cycle to 0x%08h not followed by HREADYOUT high", q_addr[data_slot]));
            end
            error_first = hresp;
          end
          if (waited > wait_limit) begin
            protocol_error($sformatf("transfer to 0x%08h still waiting after %0d cycles", q_addr[data_slot], waited));
            q_resp[data_slot] = RESP_HUNG;
            other_phase = 1'b0;
            #(DRIVE_NS);
            drive_address(-1);
            busy = 1'b0;
            return;
          end
        end else begin
          q_done_ns[data_slot] = $realtime;
          q_rdata[data_slot] = hrdata;
          if (q_select[data_slot]) begin
            q_resp[data_slot] = hresp ? RESP_ERROR : RESP_OKAY;
            if (hresp && !error_first) begin
              protocol_error($sformatf("one-cycle ERROR response to 0x%08h", q_addr[data_slot]));
            end
            if ((q_trans[data_slot] == IDLE || q_trans[data_slot] == BUSY) && (hresp || q_waits[data_slot] != 0)) begin
              protocol_error($sformatf("IDLE or BUSY at 0x%08h answered with wait states or ERROR", q_addr[data_slot]));
            end
          end else begin
            q_resp[data_slot] = RESP_OKAY;
            if (!hreadyout || hresp) begin
              protocol_error($sformatf("slave drove HREADYOUT %0b HRESP %0b while not addressed", hreadyout, hresp));
            end
          end
          error_first = 1'b0;
          waited = 0;
        end
      end else if (!hreadyout || hresp) begin
        protocol_error($sformatf("slave drove HREADYOUT %0b HRESP %0b in an idle data phase", hreadyout, hresp));
      end

      // pipeline advance
      if (ready_sampled) begin
        data_slot = address_slot;
        if (data_slot >= 0) begin
          q_start_ns[data_slot] = $realtime;
        end
        if (next < queued) begin
          address_slot = next;
          next = next + 1;
        end else begin
          address_slot = -1;
        end
      end

      #(DRIVE_NS);
      if (ready_sampled) begin
        other_phase = (data_slot >= 0) && !q_select[data_slot];
        other_left = (data_slot >= 0) ? q_other_waits[data_slot] : 0;
        drive_address(address_slot);
        if (data_slot >= 0) begin
          hwdata = q_write[data_slot] ? q_wdata[data_slot] : 32'($urandom);
        end
      end else if (other_phase && other_left > 0) begin
        other_left = other_left - 1;
      end
    end
    other_phase = 1'b0;
    busy = 1'b0;
  endtask

endmodule
