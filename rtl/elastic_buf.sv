// Elastic buffer between the lane clock and the core clock
//
// The lane side writes every entry it is given into 8 flop entries and passes its pointer to
// the core side as a Gray code. The read side judges overflow and underflow, records when the
// marker entry reached the head, and releases itself when the alignment count copy equals the
// release setting. From then on it pops one word every 4 core cycles, the first one FIRST_POP
// cycles after the release compare.
module elastic_buf (
  // lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        write_en,
  input  logic        write_tag,
  input  logic [47:0] write_data,
  input  logic        write_clear,
  input  logic        lane_lock,
  input  logic        lane_fault,
  input  logic        lane_ack,

  // read side
  input  logic        core_clk,
  input  logic        read_rst_n,
  input  logic        test_mode,
  input  logic [9:0]  align_count,
  input  logic [9:0]  align_release,
  input  logic        realign_req,
  output logic        read_valid,
  output logic [47:0] read_word,
  output logic        link_up,
  output logic        fault_status,
  output logic        realign_ack,
  output logic        arrival_valid,
  output logic [9:0]  arrival,
  output logic        aligned_status,
  output logic        release_seen
);

  import degu_pkg::*;

  logic [3:0]  write_ptr;
  logic [3:0]  write_ptr_next;
  logic [3:0]  write_gray;
  logic [48:0] entry [8];

  logic [3:0]  write_gray_sync;
  logic [3:0]  write_ptr_sync;
  logic        lane_ack_sync;
  logic        lane_fault_sync;
  logic [3:0]  read_ptr;
  logic [3:0]  fill;
  logic [48:0] head;
  logic        head_visible;
  logic        head_marker;
  logic        aligned;
  logic        read_fault;
  logic        any_fault;
  logic        waiting;
  logic        running;
  logic        release_now;
  logic        arrival_now;
  logic [2:0]  pop_timer;
  logic        pop_due;
  logic        pop;
  logic        overflow;
  logic        underflow;
  logic        stray_head;
  logic        read_clk;

  // write pointer
  assign write_ptr_next = write_ptr + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || write_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // entries, one gate each
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [48:0] stored;

    clock_gate u_entry_gate (
      .clk      (lane_clk),
      .enable   ((write_en && (write_ptr[2:0] == 3'(i))) || !lane_rst_n),
      .test_en  (test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_tag, write_data};
    end

    assign entry[i] = stored;
  end

  // crossings into the core clock
  sync_2ff #(.WIDTH(4)) u_write_ptr_sync (
    .clk     (core_clk),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  sync_2ff #(.WIDTH(3)) u_status_sync (
    .clk     (core_clk),
    .async_in({lane_ack, lane_fault, lane_lock}),
    .sync_out({lane_ack_sync, lane_fault_sync, link_up})
  );

  // fill and head
  assign write_ptr_sync[3] = write_gray_sync[3];
  assign write_ptr_sync[2] = ^write_gray_sync[3:2];
  assign write_ptr_sync[1] = ^write_gray_sync[3:1];
  assign write_ptr_sync[0] = ^write_gray_sync[3:0];

  // The head entry is read only while 1 <= fill <= 7: at a fill of 8 the next write may be
  // landing on it, so its tag and data are not stable.
  assign fill = write_ptr_sync - read_ptr;
  assign head = entry[read_ptr[2:0]];
  assign head_visible = (fill != 4'd0) && !fill[3];
  assign head_marker = head_visible && head[48];

  // read side decisions
  assign any_fault = read_fault || lane_fault_sync;
  assign waiting = !release_seen;
  assign running = aligned && !any_fault && !realign_req;
  assign release_now = waiting && (align_count == align_release);
  assign arrival_now = waiting && head_marker && !arrival_valid;
  assign pop_due = running && (pop_timer == 3'd0);
  assign pop = pop_due && head_visible;

  // a fill of 8 is judged while waiting too, because the next write lands on the marker entry
  assign overflow = (waiting || running) && fill[3];
  assign underflow = pop_due && (fill == 4'd0);
  assign stray_head = waiting && head_visible && !head[48];

  always_ff @(posedge core_clk) begin
    if (!read_rst_n || realign_req) begin
      read_ptr <= '0;
      release_seen <= 1'b0;
      aligned <= 1'b0;
      read_fault <= 1'b0;
      arrival_valid <= 1'b0;
      pop_timer <= '0;
    end else begin
      if (arrival_now) begin
        arrival_valid <= 1'b1;
      end

      if (release_now) begin
        release_seen <= 1'b1;
        if (head_marker && !any_fault) begin
          aligned <= 1'b1;
          read_ptr <= read_ptr + 4'd1;
          pop_timer <= 3'(FIRST_POP - 1);
        end
      end

      if (running) begin
        if (pop_timer == 3'd0) begin
          pop_timer <= 3'd3;
        end else begin
          pop_timer <= pop_timer - 3'd1;
        end
      end

      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end

      if (overflow || underflow || stray_head) begin
        read_fault <= 1'b1;
      end
    end
  end

  // arrival count
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      arrival <= '0;
    end else if (arrival_now && !realign_req) begin
      arrival <= align_count;
    end
  end

  // realign acknowledge, raised and dropped behind the lane side
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      realign_ack <= 1'b0;
    end else begin
      realign_ack <= lane_ack_sync && (realign_req || realign_ack);
    end
  end

  // popped word
  clock_gate u_read_gate (
    .clk      (core_clk),
    .enable   (pop || !read_rst_n),
    .test_en  (test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= head[47:0];
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
    end
  end

  // status
  assign fault_status = !read_rst_n || (!realign_req && any_fault);
  assign aligned_status = aligned && !any_fault;

endmodule
