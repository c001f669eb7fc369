// Lane alignment controller and readout window
//
// An arm runs a four-phase realign handshake with all four partitions, after which one registered
// strobe clears the alignment count. The count and the release setting reach every partition
// through the same two registers, so each partition releases itself in cycle T_REL; we check the
// partitions' reports at T_REL + RELEASE_CHECK and start the coefficient schedule once they all
// agree. While aligned, the window opens and closes on the frame boundaries that the schedule
// reports, with TAPS-1 flush frames after each opening.
module align_ctrl
  import degu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // controls
  input  logic                       align_strobe,
  input  logic                       arm,
  input  logic [COUNT_BITS-1:0]      release_setting,
  input  logic                       ctrl_window,
  input  logic                       eq_swap,

  // partition reports
  input  logic [3:0]                 realign_ack,
  input  logic [3:0]                 part_aligned,
  input  logic [3:0]                 release_seen,
  input  logic [3:0]                 part_fault,
  input  logic [3:0]                 link_up,
  input  logic [3:0]                 eq_bank_active,

  // partition controls
  output logic [3:0][COUNT_BITS-1:0] align_count,
  output logic [3:0][COUNT_BITS-1:0] align_release,
  output logic [3:0]                 realign_req,
  output logic [3:0]                 eq_bank,

  // coefficient schedule
  input  logic                       frame_start,
  output logic                       bcast_start,
  output logic                       next_run,
  output logic                       next_keep,

  // state
  output logic                       lanes_aligned,
  output logic                       released,
  output logic                       armed,
  output logic                       realigning,
  output logic                       window_active,
  output logic                       window_opened,
  output logic                       window_closed,
  output logic [3:0]                 align_late,
  output logic [3:0]                 lane_fault,
  output logic [3:0]                 link_status,
  output logic                       eq_bank_req,
  output logic                       eq_settled
);

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
  localparam logic [3:0] CHECK_CYCLE = 4'(RELEASE_CHECK);
  localparam logic [3:0] START_CYCLE = 4'(COEF_LEAD - 4);
  localparam logic [1:0] FLUSH_FRAMES = 2'(TAPS - 2);

  typedef enum logic [2:0] {
    A_IDLE,
    A_REQ,
    A_DROP,
    A_ARMED,
    A_WAIT_RELEASE,
    A_CHECK,
    A_ALIGNED,
    A_FAILED
  } astate_t;

  astate_t               state;
  logic                  strobe_q;
  logic [COUNT_BITS-1:0] count_src;
  logic [COUNT_BITS-1:0] release_src;
  logic [3:0]            since_release;
  logic [3:0]            ack_q;
  logic [3:0]            aligned_q;
  logic [3:0]            release_seen_q;
  logic [3:0]            fault_q;
  logic [3:0]            link_q;
  logic [3:0]            eq_active_q;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      ack_q <= 4'd0;
      aligned_q <= 4'd0;
      release_seen_q <= 4'd0;
      fault_q <= 4'd0;
      link_q <= 4'd0;
      eq_active_q <= 4'd0;
    end else begin
      strobe_q <= align_strobe;
      ack_q <= realign_ack;
      aligned_q <= part_aligned;
      release_seen_q <= release_seen;
      fault_q <= part_fault;
      link_q <= link_up;
      eq_active_q <= eq_bank_active;
    end
  end

  // alignment count and release setting sources
  logic count_clear;
  logic arm_accept;

  assign count_clear = (state == A_ARMED) && strobe_q;
  assign arm_accept = arm && (state != A_REQ) && (state != A_DROP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_src <= COUNT_MAX;
      release_src <= ALIGN_RELEASE_RESET;
    end else begin
      release_src <= release_setting;
      // An arm parks the count, so that no partition can release on a count from before
      // the next strobe.
      if (count_clear) begin
        count_src <= '0;
      end else if (arm_accept) begin
        count_src <= COUNT_MAX;
      end else if (count_src != COUNT_MAX) begin
        count_src <= count_src + 1'b1;
      end
    end
  end

  // alignment sequence
  logic release_hit;
  logic release_missed;
  logic check_now;
  logic check_pass;
  logic link_loss;

  assign release_hit = (state == A_WAIT_RELEASE) && (count_src == release_src);
  assign release_missed = (state == A_WAIT_RELEASE) && (count_src == COUNT_MAX);
  assign check_now = (state == A_CHECK) && (since_release == CHECK_CYCLE);
  assign check_pass = &(aligned_q & release_seen_q);
  assign link_loss = |(fault_q | ~link_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= A_IDLE;
      align_late <= 4'd0;
      lane_fault <= 4'd0;
    end else if (arm_accept) begin
      state <= A_REQ;
      align_late <= 4'd0;
      lane_fault <= 4'd0;
    end else begin
      case (state)
        A_REQ: begin
          if (&ack_q) begin
            state <= A_DROP;
          end
        end
        A_DROP: begin
          if (!(|ack_q)) begin
            state <= A_ARMED;
          end
        end
        A_ARMED: begin
          if (strobe_q) begin
            state <= A_WAIT_RELEASE;
          end
        end
        A_WAIT_RELEASE: begin
          if (release_hit) begin
            state <= A_CHECK;
          end else if (release_missed) begin
            state <= A_FAILED;
            align_late <= ~aligned_q;
          end
        end
        A_CHECK: begin
          if (check_now && check_pass) begin
            state <= A_ALIGNED;
          end else if (check_now) begin
            state <= A_FAILED;
            align_late <= ~aligned_q;
          end
        end
        A_ALIGNED: begin
          if (link_loss) begin
            state <= A_FAILED;
            lane_fault <= fault_q | ~link_q;
          end
        end
        A_IDLE, A_FAILED: begin
        end
      endcase
    end
  end

  // cycles since T_REL, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_release <= 4'd0;
    end else if (release_hit) begin
      since_release <= 4'd0;
    end else if (since_release != 4'hf) begin
      since_release <= since_release + 4'd1;
    end
  end

  assign lanes_aligned = state == A_ALIGNED;
  assign released = (state == A_CHECK) || (state == A_ALIGNED);
  assign armed = (state == A_ARMED) || (state == A_WAIT_RELEASE) || (state == A_CHECK);
  assign realigning = (state == A_REQ) || (state == A_DROP);
  assign link_status = link_q;
  assign bcast_start = lanes_aligned && (since_release == START_CYCLE);

  // Distribution registers beside the partition pins. The four copies carry the same value and
  // are kept apart on purpose, so that each can be placed at its own partition.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_count <= {4{COUNT_MAX}};
      align_release <= {4{ALIGN_RELEASE_RESET}};
      realign_req <= 4'd0;
      eq_bank <= 4'd0;
    end else begin
      align_count <= {4{count_src}};
      align_release <= {4{release_src}};
      realign_req <= {4{state == A_REQ}};
      eq_bank <= {4{eq_bank_req}};
    end
  end

  // equalizer bank request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_bank_req <= 1'b0;
    end else if (eq_swap) begin
      eq_bank_req <= !eq_bank_req;
    end
  end

  assign eq_settled = eq_active_q == {4{eq_bank_req}};

  // readout window, decided for each frame at its boundary
  logic [1:0] flush_left;

  always_comb begin
    next_run = 1'b0;
    next_keep = 1'b0;
    if (lanes_aligned && ctrl_window) begin
      next_run = 1'b1;
      next_keep = window_active && (flush_left == 2'd0);
    end
  end

  // an alignment lost in a boundary cycle keeps the window closed
  logic leaving;

  assign leaving = arm || (lanes_aligned && link_loss);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_opened <= 1'b0;
      window_closed <= 1'b0;
      flush_left <= 2'd0;
    end else if (!lanes_aligned || leaving) begin
      window_active <= 1'b0;
      window_opened <= 1'b0;
      window_closed <= window_active;
    end else if (frame_start) begin
      window_active <= ctrl_window;
      window_opened <= ctrl_window && !window_active;
      window_closed <= window_active && !ctrl_window;
      if (!window_active) begin
        flush_left <= FLUSH_FRAMES;
      end else if (flush_left != 2'd0) begin
        flush_left <= flush_left - 2'd1;
      end
    end else begin
      window_opened <= 1'b0;
      window_closed <= 1'b0;
    end
  end

endmodule
