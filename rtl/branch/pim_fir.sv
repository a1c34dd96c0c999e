// PIM estimate FIR

module pim_fir
  import pimc_pkg::BASIS_BITS;
  import pimc_pkg::COEF_BITS;
(
  input  logic         clk,
  input  logic         reset,

  // kernels and taps
  input  logic         kernel_start,
  input  logic         kernel_restart,
  input  logic [215:0] basis_i,
  input  logic [215:0] basis_q,

  // coefficient sets
  input  logic [215:0] staging_i,
  input  logic [215:0] staging_q,
  input  logic [215:0] result_i,
  input  logic [215:0] result_q,
  output logic [215:0] active_i,
  output logic [215:0] active_q,

  // swap control
  input  logic         apply_request,
  output logic         apply_taken,
  input  logic         adapt_enable,
  input  logic         block_end,
  input  logic         handover_pending,
  output logic         handover_taken,
  output logic         swap_point,

  // rounded estimate
  output logic [23:0]  estimate_i,
  output logic [23:0]  estimate_q,

  output logic         busy
);

  // Slots 0 to 3 issue the tap-n MACs of sample n, slot 4 is the swap point,
  // and slots 5 to 12 issue the eight MACs of P(n+1).
  localparam logic [3:0] SLOT_LAST_TAP_N = 4'd3;
  localparam logic [3:0] SLOT_SWAP = 4'd4;
  localparam logic [3:0] SLOT_FIRST_PARTIAL = 4'd5;
  localparam logic [3:0] SLOT_LAST = 4'd12;

  logic       running;
  logic [3:0] step;
  logic [3:0] slot;
  logic       issue;
  logic [3:0] term;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      step <= '0;
    end else if (kernel_start) begin
      running <= 1'b1;
      step <= 4'd1;
    end else if (running) begin
      running <= step != SLOT_LAST;
      step <= step + 4'd1;
    end
  end

  // select the slot and its term
  assign slot = kernel_start ? 4'd0 : step;
  assign issue = (kernel_start | running) & (slot != SLOT_SWAP);
  assign term = (slot > SLOT_SWAP) ? slot - 4'd1 : slot;

  // A hand-over also needs CTRL.adapt, so that none reaches the active set in
  // the cycle where the register block copies it to staging.
  logic block_end_seen;

  assign swap_point = running & (step == SLOT_SWAP);
  assign apply_taken = swap_point & apply_request;
  assign handover_taken = swap_point & ~apply_request & block_end_seen & handover_pending
                        & adapt_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_end_seen <= 1'b0;
    end else if (swap_point) begin
      block_end_seen <= 1'b0;
    end else if (block_end) begin
      block_end_seen <= 1'b1;
    end
  end

  // copy one whole set at the swap point
  always_ff @(posedge clk) begin
    if (reset) begin
      active_i <= '0;
      active_q <= '0;
    end else if (apply_taken) begin
      active_i <= staging_i;
      active_q <= staging_q;
    end else if (handover_taken) begin
      active_i <= result_i;
      active_q <= result_q;
    end
  end

  // Register the operands. Each basis part has a second copy for the cross
  // products, so that a register drives only two multipliers. The synthesis
  // settings keep the copies from being merged.
  logic signed [17:0] x_i;
  logic signed [17:0] x_q;
  logic signed [17:0] x_i_cross;
  logic signed [17:0] x_q_cross;
  logic signed [17:0] a_i;
  logic signed [17:0] a_q;
  logic               operand_valid;
  logic               operand_restart;
  logic               operand_last;

  always_ff @(posedge clk) begin
    if (issue) begin
      x_i <= basis_i[BASIS_BITS * term +: BASIS_BITS];
      x_q <= basis_q[BASIS_BITS * term +: BASIS_BITS];
      x_i_cross <= basis_i[BASIS_BITS * term +: BASIS_BITS];
      x_q_cross <= basis_q[BASIS_BITS * term +: BASIS_BITS];
      a_i <= active_i[COEF_BITS * term +: COEF_BITS];
      a_q <= active_q[COEF_BITS * term +: COEF_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand_restart <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= issue;
      operand_restart <= (kernel_start & kernel_restart) | (slot == SLOT_FIRST_PARTIAL);
      operand_last <= issue & (slot == SLOT_LAST_TAP_N);
    end
  end

  // Multiply stage 1 splits each coefficient into a signed high and an
  // unsigned low nine-bit part.
  logic signed [26:0] ii_high;
  logic signed [26:0] ii_low;
  logic signed [26:0] qq_high;
  logic signed [26:0] qq_low;
  logic signed [26:0] iq_high;
  logic signed [26:0] iq_low;
  logic signed [26:0] qi_high;
  logic signed [26:0] qi_low;
  logic               partial_valid;
  logic               partial_restart;
  logic               partial_last;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      ii_high <= x_i * $signed(a_i[17:9]);
      ii_low <= x_i * $signed({1'b0, a_i[8:0]});
      qq_high <= x_q * $signed(a_q[17:9]);
      qq_low <= x_q * $signed({1'b0, a_q[8:0]});
      iq_high <= x_i_cross * $signed(a_q[17:9]);
      iq_low <= x_i_cross * $signed({1'b0, a_q[8:0]});
      qi_high <= x_q_cross * $signed(a_i[17:9]);
      qi_low <= x_q_cross * $signed({1'b0, a_i[8:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_restart <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_restart <= operand_restart;
      partial_last <= operand_last;
    end
  end

  // add the halves of each real product
  logic signed [35:0] ii;
  logic signed [35:0] qq;
  logic signed [35:0] iq;
  logic signed [35:0] qi;
  logic               full_valid;
  logic               full_restart;
  logic               full_last;

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      ii <= (36'(ii_high) <<< 9) + 36'(ii_low);
      qq <= (36'(qq_high) <<< 9) + 36'(qq_low);
      iq <= (36'(iq_high) <<< 9) + 36'(iq_low);
      qi <= (36'(qi_high) <<< 9) + 36'(qi_low);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full_valid <= 1'b0;
      full_restart <= 1'b0;
      full_last <= 1'b0;
    end else begin
      full_valid <= partial_valid;
      full_restart <= partial_restart;
      full_last <= partial_last;
    end
  end

  // form the complex product
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;
  logic               product_valid;
  logic               product_restart;
  logic               product_last;

  always_ff @(posedge clk) begin
    if (full_valid) begin
      product_re <= 37'(ii) - 37'(qq);
      product_im <= 37'(iq) + 37'(qi);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_restart <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= full_valid;
      product_restart <= full_restart;
      product_last <= full_last;
    end
  end

  // accumulate
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic               sum_done;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_re <= (product_restart ? 40'sd0 : sum_re) + 40'(product_re);
      sum_im <= (product_restart ? 40'sd0 : sum_im) + 40'(product_im);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid & product_last;
    end
  end

  // round half up
  logic signed [39:0] rounded_re;
  logic signed [39:0] rounded_im;

  assign rounded_re = sum_re + 40'sd32768;
  assign rounded_im = sum_im + 40'sd32768;

  always_ff @(posedge clk) begin
    if (sum_done) begin
      estimate_i <= 24'(rounded_re >>> 16);
      estimate_q <= 24'(rounded_im >>> 16);
    end
  end

  assign busy = kernel_start | running | operand_valid | partial_valid | full_valid | product_valid | sum_done;

endmodule
