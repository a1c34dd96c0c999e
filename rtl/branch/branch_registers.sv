// Branch register window

module branch_registers (
  input  logic         clk,
  input  logic         reset,

  // register access
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [17:0]  reg_wdata,
  output logic         reply_ack,
  output logic [31:0]  reply_data,

  // control
  output logic         adapt_enable,
  output logic [3:0]   iterations,
  output logic [2:0]   block_code,
  output logic [16:0]  diag_load,

  // coefficient sets
  output logic [215:0] staging_i,
  output logic [215:0] staging_q,
  input  logic [215:0] active_i,
  input  logic [215:0] active_q,
  output logic         apply_request,
  input  logic         apply_taken,

  // status
  input  logic         solve_running,
  input  logic         handover_pending,
  input  logic         work_busy,
  input  logic         adapting,

  // counted events
  input  logic         mismatch_pulse,
  input  logic         early_pulse,
  input  logic         discard_pulse,
  input  logic         handover_taken,
  input  logic         diverr_pulse,
  input  logic         solve_done_pulse,

  output logic         busy
);

  import pimc_pkg::TAPS;
  import pimc_pkg::COEF_BITS;

  // word offsets in the branch window
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_DIAG_LOAD = 6'h01;
  localparam logic [5:0] ADDR_COEF_APPLY = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_MISMATCH_COUNT = 6'h04;
  localparam logic [5:0] ADDR_EARLY_COUNT = 6'h05;
  localparam logic [5:0] ADDR_DISCARD_COUNT = 6'h06;
  localparam logic [5:0] ADDR_HANDOVER_COUNT = 6'h07;
  localparam logic [5:0] ADDR_DIVERR_COUNT = 6'h08;
  localparam logic [5:0] ADDR_SOLVE_COUNT = 6'h09;
  localparam int ADDR_STAGE = 16;
  localparam int ADDR_ACTIVE = 40;

  logic write;

  assign write = reg_req & reg_we;

  // write the control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_enable <= 1'b0;
      iterations <= 4'd8;
      block_code <= 3'd4;
      diag_load <= 17'h00010;
    end else if (write) begin
      if (reg_addr == ADDR_CTRL) begin
        adapt_enable <= reg_wdata[0];
        iterations <= reg_wdata[7:4];
        block_code <= reg_wdata[10:8];
      end
      if (reg_addr == ADDR_DIAG_LOAD) begin
        diag_load <= reg_wdata[16:0];
      end
    end
  end

  // Writing 1 to COEF_APPLY sets the request, and writing 0 leaves it as it is.
  // A new request wins over the swap that takes the old one.
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_request <= 1'b0;
    end else if (write & (reg_addr == ADDR_COEF_APPLY) & reg_wdata[0]) begin
      apply_request <= 1'b1;
    end else if (apply_taken) begin
      apply_request <= 1'b0;
    end
  end

  // The active set is copied to staging one cycle after CTRL.adapt falls, when
  // no hand-over can reach the active set any more. A pending apply makes the two
  // sets equal at its swap point, so the copy is skipped while one is pending.
  logic adapt_previous;
  logic copy_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_previous <= 1'b0;
    end else begin
      adapt_previous <= adapt_enable;
    end
  end

  assign copy_active = adapt_previous & ~adapt_enable & ~apply_request;

  // write the staging set
  always_ff @(posedge clk) begin
    if (reset) begin
      staging_i <= '0;
      staging_q <= '0;
    end else if (copy_active) begin
      staging_i <= active_i;
      staging_q <= active_q;
    end else if (write) begin
      for (int c = 0; c < TAPS; c++) begin
        if (reg_addr == 6'(ADDR_STAGE + 2 * c)) begin
          staging_i[COEF_BITS * c +: COEF_BITS] <= reg_wdata;
        end
        if (reg_addr == 6'(ADDR_STAGE + 2 * c + 1)) begin
          staging_q[COEF_BITS * c +: COEF_BITS] <= reg_wdata;
        end
      end
    end
  end

  // count events, saturating
  logic [15:0] mismatch_count;
  logic [15:0] early_count;
  logic [15:0] discard_count;
  logic [15:0] handover_count;
  logic [15:0] diverr_count;
  logic [15:0] solve_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch_count <= '0;
      early_count <= '0;
      discard_count <= '0;
      handover_count <= '0;
      diverr_count <= '0;
      solve_count <= '0;
    end else begin
      if (mismatch_pulse & ~&mismatch_count) begin
        mismatch_count <= mismatch_count + 16'd1;
      end
      if (early_pulse & ~&early_count) begin
        early_count <= early_count + 16'd1;
      end
      if (discard_pulse & ~&discard_count) begin
        discard_count <= discard_count + 16'd1;
      end
      if (handover_taken & ~&handover_count) begin
        handover_count <= handover_count + 16'd1;
      end
      if (diverr_pulse & ~&diverr_count) begin
        diverr_count <= diverr_count + 16'd1;
      end
      if (solve_done_pulse & ~&solve_count) begin
        solve_count <= solve_count + 16'd1;
      end
    end
  end

  // Select the read data in two steps. Each group of words (control and
  // counters, staging set, active set) is narrowed to one word in the strobe
  // cycle, and the group is picked in front of the partition's output register,
  // because the coefficient sets are spread over the partition.
  localparam logic [1:0] GROUP_CONTROL = 2'd0;
  localparam logic [1:0] GROUP_STAGING = 2'd1;
  localparam logic [1:0] GROUP_ACTIVE = 2'd2;

  logic [31:0] control_words [64];
  logic [17:0] staging_words [64];
  logic [17:0] active_words [64];
  logic [1:0]  read_group;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      control_words[w] = '0;
      staging_words[w] = '0;
      active_words[w] = '0;
    end
    control_words[ADDR_CTRL] = {21'd0, block_code, iterations, 3'd0, adapt_enable};
    control_words[ADDR_DIAG_LOAD] = {15'd0, diag_load};
    control_words[ADDR_COEF_APPLY] = {31'd0, apply_request};
    control_words[ADDR_STATUS] = {28'd0, adapting, work_busy, handover_pending, solve_running};
    control_words[ADDR_MISMATCH_COUNT] = {16'd0, mismatch_count};
    control_words[ADDR_EARLY_COUNT] = {16'd0, early_count};
    control_words[ADDR_DISCARD_COUNT] = {16'd0, discard_count};
    control_words[ADDR_HANDOVER_COUNT] = {16'd0, handover_count};
    control_words[ADDR_DIVERR_COUNT] = {16'd0, diverr_count};
    control_words[ADDR_SOLVE_COUNT] = {16'd0, solve_count};
    for (int c = 0; c < TAPS; c++) begin
      staging_words[ADDR_STAGE + 2 * c] = staging_i[COEF_BITS * c +: COEF_BITS];
      staging_words[ADDR_STAGE + 2 * c + 1] = staging_q[COEF_BITS * c +: COEF_BITS];
      active_words[ADDR_ACTIVE + 2 * c] = active_i[COEF_BITS * c +: COEF_BITS];
      active_words[ADDR_ACTIVE + 2 * c + 1] = active_q[COEF_BITS * c +: COEF_BITS];
    end
  end

  always_comb begin
    if (reg_addr >= 6'(ADDR_ACTIVE)) begin
      read_group = GROUP_ACTIVE;
    end else if (reg_addr >= 6'(ADDR_STAGE)) begin
      read_group = GROUP_STAGING;
    end else begin
      read_group = GROUP_CONTROL;
    end
  end

  // reply one cycle after the strobe
  logic [1:0]         reply_group;
  logic [31:0]        reply_control;
  logic signed [17:0] reply_staging;
  logic signed [17:0] reply_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_ack <= 1'b0;
    end else begin
      reply_ack <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      reply_group <= read_group;
      reply_control <= control_words[reg_addr];
      reply_staging <= staging_words[reg_addr];
      reply_active <= active_words[reg_addr];
    end
  end

  always_comb begin
    case (reply_group)
      GROUP_STAGING: reply_data = 32'(reply_staging);
      GROUP_ACTIVE: reply_data = 32'(reply_active);
      default: reply_data = reply_control;
    endcase
  end

  assign busy = reply_ack;

endmodule
