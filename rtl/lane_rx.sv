// Lane receiver: block register, block lock, marker detection and descrambling
//
// After reset or a realign the lane waits for the alignment marker, writes it as one tagged
// entry and then writes every data block as an untagged entry. In that running state any other
// block or a loss of lock is a lane error: the lane stops writing and holds a sticky fault until
// the next realign or reset. While the synchronized realign request is high we hold the wait
// state, clear the write pointer and answer with the lane-side acknowledge.
module lane_rx (
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] lane_data,
  input  logic [1:0]  lane_sync,
  input  logic        realign_req,
  output logic        write_en,
  output logic        write_tag,
  output logic [47:0] write_data,
  output logic        write_clear,
  output logic        block_lock,
  output logic        lane_fault,
  output logic        realign_ack
);

  import degu_pkg::*;

  typedef enum logic [1:0] {
    WAIT  = 2'b00,
    RUN   = 2'b01,
    FAULT = 2'b10
  } lane_state_t;

  logic [63:0] block_data;
  logic [1:0]  block_sync;
  logic        header_valid;
  logic        is_data;
  logic        is_marker;
  logic [63:0] descrambled;
  logic        realign_sync;
  lane_state_t state;

  // block register
  always_ff @(posedge lane_clk) begin
    block_data <= lane_data;
    block_sync <= lane_sync;
  end

  // header decode
  assign header_valid = block_sync[1] ^ block_sync[0];
  assign is_data = (block_sync == SYNC_DATA);
  assign is_marker = block_lock && (block_sync == SYNC_CTRL) && (block_data == MARKER);

  lane_block_lock u_block_lock (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .header_valid(header_valid),
    .locked      (block_lock)
  );

  lane_descrambler u_descrambler (
    .clk      (lane_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .advance  (is_data),
    .scrambled(block_data),
    .data     (descrambled)
  );

  sync_2ff u_realign_sync (
    .clk     (lane_clk),
    .async_in(realign_req),
    .sync_out(realign_sync)
  );

  // lane state
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      state <= WAIT;
      realign_ack <= 1'b0;
    end else begin
      realign_ack <= realign_sync;
      if (realign_sync) begin
        state <= WAIT;
      end else begin
        case (state)
          WAIT: begin
            if (is_marker) begin
              state <= RUN;
            end
          end
          RUN: begin
            if (!is_data || !block_lock) begin
              state <= FAULT;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // the fault flag crosses to the core clock, so it is taken straight from the state flop
  assign lane_fault = state[1];

  // buffer write
  assign write_clear = realign_sync;
  assign write_tag = (state == WAIT);
  assign write_en = !realign_sync && (((state == WAIT) && is_marker) || ((state == RUN) && is_data && block_lock));
  assign write_data = {descrambled[59:48], descrambled[43:32], descrambled[27:16], descrambled[11:0]};

endmodule
