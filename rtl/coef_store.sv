// Prototype coefficient store and broadcast
//
// A sample-slot counter started COEF_LEAD - 4 cycles after T_REL reads one word of the active
// bank every second cycle, branch 0 first. The word passes the SRAM address register, the SRAM,
// its output register and one distribution register per partition, so it sits at the partition
// pins COEF_LEAD + 2n cycles after T_REL. Register accesses use the loading bank on the other
// cycles, or any cycle of a frame that is not broadcast. A bank swap waits for a frame boundary
// unless no frame is being broadcast.
module coef_store
  import degu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // schedule
  input  logic            lanes_aligned,
  input  logic            bcast_start,
  input  logic            next_run,
  input  logic            next_keep,
  output logic            frame_start,

  // register access to the loading bank
  input  logic            fir_req,
  input  logic            fir_write,
  input  logic [5:0]      fir_addr,
  input  logic [63:0]     fir_wdata,
  output logic            fir_grant,
  output logic            fir_rvalid,
  output logic [63:0]     fir_rdata,
  input  logic            fir_swap_req,
  output logic            fir_swap_done,
  output logic            fir_bank,

  // broadcast bundle at the partition pins
  output logic [3:0][63:0] coef_word,
  output logic [3:0]       coef_valid,
  output logic [3:0]       coef_first,
  output logic [3:0]       coef_keep,
  output logic [3:0]       dp_run
);

  // sample-slot schedule
  logic       sched_on;
  logic       phase;
  logic [5:0] branch;
  logic       load_slot;
  logic [5:0] load_branch;

  assign load_slot = lanes_aligned && (sched_on ? phase : bcast_start);
  assign load_branch = sched_on ? branch : 6'd0;
  assign frame_start = load_slot && (load_branch == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !lanes_aligned) begin
      sched_on <= 1'b0;
      phase <= 1'b0;
      branch <= 6'd0;
    end else begin
      if (bcast_start) begin
        sched_on <= 1'b1;
      end
      phase <= !load_slot;
      if (load_slot) begin
        branch <= load_branch + 6'd1;
      end
    end
  end

  // frame flags, set at each boundary
  logic frame_run;
  logic frame_keep;
  logic slot_run;
  logic slot_keep;

  assign slot_run = frame_start ? next_run : frame_run;
  assign slot_keep = frame_start ? next_keep : frame_keep;

  always_ff @(posedge clk) begin
    if (!rst_n || !lanes_aligned) begin
      frame_run <= 1'b0;
      frame_keep <= 1'b0;
    end else if (frame_start) begin
      frame_run <= next_run;
      frame_keep <= next_keep;
    end
  end

  // bank swap and access arbitration
  logic bcast_read;
  logic swap_now;
  logic bank_now;

  assign bcast_read = load_slot && slot_run;
  assign swap_now = fir_swap_req && (frame_start || !frame_run);
  assign bank_now = swap_now ? !fir_bank : fir_bank;
  assign fir_swap_done = swap_now;
  assign fir_grant = fir_req && !bcast_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fir_bank <= 1'b0;
    end else begin
      fir_bank <= bank_now;
    end
  end

  // SRAM address register, cycle 0
  logic       mem_en;
  logic       mem_we;
  logic [6:0] mem_addr;
  logic       reg_read0;
  logic       reg_read1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      reg_read0 <= 1'b0;
      reg_read1 <= 1'b0;
    end else begin
      mem_en <= bcast_read || fir_grant;
      mem_we <= fir_grant && fir_write;
      reg_read0 <= fir_grant && !fir_write;
      reg_read1 <= reg_read0;
    end
  end

  always_ff @(posedge clk) begin
    if (bcast_read) begin
      mem_addr <= {bank_now, load_branch};
    end else if (fir_grant) begin
      mem_addr <= {!bank_now, fir_addr};
    end
  end

  sram_1p_128x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (mem_en),
    .write_en  (mem_we),
    .addr      (mem_addr),
    .write_data(fir_wdata),
    .read_data (fir_rdata)
  );

  assign fir_rvalid = reg_read1;

  // bundle flags through the pipeline
  logic s0_valid;
  logic s0_first;
  logic s0_keep;
  logic s0_run;
  logic s1_valid;
  logic s1_first;
  logic s1_keep;
  logic s1_run;
  logic s2_valid;
  logic s2_first;
  logic s2_keep;
  logic s2_run;

  always_ff @(posedge clk) begin
    if (!rst_n || !lanes_aligned) begin
      s0_valid <= 1'b0;
      s0_first <= 1'b0;
      s0_keep <= 1'b0;
      s0_run <= 1'b0;
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_keep <= 1'b0;
      s1_run <= 1'b0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_keep <= 1'b0;
      s2_run <= 1'b0;
    end else begin
      s0_valid <= load_slot;
      if (load_slot) begin
        s0_first <= frame_start;
        s0_keep <= slot_keep;
        s0_run <= slot_run;
      end
      s1_valid <= s0_valid;
      s1_first <= s0_first;
      s1_keep <= s0_keep;
      s1_run <= s0_run;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_keep <= s1_keep;
      s2_run <= s1_run;
    end
  end

  // Distribution registers beside the partition pins, one copy per partition. They would be
  // merged by synthesis without the keep attribute.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || !lanes_aligned) begin
      coef_valid <= 4'd0;
      coef_first <= 4'd0;
      coef_keep <= 4'd0;
      dp_run <= 4'd0;
    end else begin
      coef_valid <= {4{s2_valid}};
      coef_first <= {4{s2_first}};
      coef_keep <= {4{s2_keep}};
      dp_run <= {4{s2_run}};
    end
  end

  // word registers, clocked only for frames that run
  logic        word_clk;
  logic        word_clk_en;
  logic [63:0] word_q;

  assign word_clk_en = s1_run || s2_run || !rst_n;

  clock_gate u_word_gate (
    .clk      (clk),
    .enable   (word_clk_en),
    .test_en  (test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (s1_valid && s1_run) begin
      word_q <= fir_rdata;
    end
  end

  (* keep *)
  always_ff @(posedge word_clk) begin
    coef_word <= {4{word_q}};
  end

endmodule
