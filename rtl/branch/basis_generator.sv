// PIM basis generator

module basis_generator (
  input  logic         clk,
  input  logic         reset,

  // registered port samples
  input  logic [15:0]  tx_own_i,
  input  logic [15:0]  tx_own_q,
  input  logic         tx_own_valid,
  input  logic [15:0]  tx_partner_i,
  input  logic [15:0]  tx_partner_q,
  input  logic         tx_partner_valid,
  input  logic         rx_valid,

  // sample class
  output logic         sample_early,
  output logic         early_pulse,
  output logic         mismatch_pulse,

  // kernels and taps
  output logic         kernel_start,
  output logic         kernel_restart,
  output logic         sample_valid,
  output logic [215:0] basis_i,
  output logic [215:0] basis_q,

  output logic         busy
);

  localparam logic [4:0] GAP_NORMAL = 5'd17;
  localparam logic [4:0] GAP_CLEAR = 5'd19;

  // Count the gap to the previous rx_valid and keep its class in registers,
  // so that only one gate lies between the port register and the class.
  logic [4:0] gap;
  logic       gap_normal;
  logic       gap_clear;
  logic [4:0] gap_next;

  assign gap_next = rx_valid ? 5'd1 : (gap == GAP_CLEAR) ? gap : gap + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap <= GAP_CLEAR;
      gap_normal <= 1'b1;
      gap_clear <= 1'b1;
    end else begin
      gap <= gap_next;
      gap_normal <= gap_next >= GAP_NORMAL;
      gap_clear <= gap_next == GAP_CLEAR;
    end
  end

  // classify the sample
  logic sample_normal;

  assign sample_early = rx_valid & ~gap_normal;
  assign sample_normal = rx_valid & gap_normal;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_pulse <= 1'b0;
      mismatch_pulse <= 1'b0;
    end else begin
      early_pulse <= sample_early;
      mismatch_pulse <= sample_normal & ~(tx_own_valid & tx_partner_valid);
    end
  end

  // pipeline the valid and clear flags
  logic [8:2] stage_valid;
  logic [6:2] stage_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:2], sample_normal};
    end
  end

  always_ff @(posedge clk) begin
    stage_clear <= {stage_clear[5:2], gap_clear};
  end

  // Register the streams, with zero for a stream whose valid is low. These and
  // the later operands hold until the next normal sample, at least 17 cycles on.
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  always_ff @(posedge clk) begin
    if (sample_normal) begin
      a_i <= tx_own_valid ? tx_own_i : 16'sd0;
      a_q <= tx_own_valid ? tx_own_q : 16'sd0;
      b_i <= tx_partner_valid ? tx_partner_i : 16'sd0;
      b_q <= tx_partner_valid ? tx_partner_q : 16'sd0;
    end
  end

  // Four multipliers serve the fourteen products of a sample in four issue
  // cycles (stages 2, 4, 5 and 6):
  //   multiplier 0: a.i*a.i, ma*ma, a.i*maa
  //   multiplier 1: a.q*a.q, ma*mb, a.q*maa
  //   multiplier 2: b.i*b.i, a.i*ma, a.i*mb, a.i*mab
  //   multiplier 3: b.q*b.q, a.q*ma, a.q*mb, a.q*mab
  logic [16:0]        ma;
  logic [16:0]        mb;
  logic [17:0]        maa;
  logic [17:0]        mab;
  logic signed [17:0] x_operand [4];
  logic signed [18:0] y_operand [4];
  logic               issue_square;
  logic               issue_power;
  logic               issue_partner_power;
  logic               issue_fourth_order;

  assign issue_square = stage_valid[2];
  assign issue_power = stage_valid[4];
  assign issue_partner_power = stage_valid[5];
  assign issue_fourth_order = stage_valid[6];

  // Each multiplier has its own copy of the issue flags, so that no flag
  // drives more than one multiplier's operand selects. The synthesis settings
  // keep the copies from being merged.
  logic [3:0] square_select;
  logic [3:0] power_select;
  logic [3:2] partner_select;
  logic [3:0] fourth_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_select <= '0;
      power_select <= '0;
      partner_select <= '0;
      fourth_select <= '0;
    end else begin
      square_select <= {4{sample_normal}};
      power_select <= {4{stage_valid[3]}};
      partner_select <= {2{stage_valid[4]}};
      fourth_select <= {4{stage_valid[5]}};
    end
  end

  // select the operands
  always_comb begin
    x_operand[0] = ({18{power_select[0]}} & {1'b0, ma})
                 | ({18{~power_select[0]}} & 18'(a_i));
    x_operand[1] = ({18{power_select[1]}} & {1'b0, ma})
                 | ({18{~power_select[1]}} & 18'(a_q));
    x_operand[2] = ({18{square_select[2]}} & 18'(b_i))
                 | ({18{~square_select[2]}} & 18'(a_i));
    x_operand[3] = ({18{square_select[3]}} & 18'(b_q))
                 | ({18{~square_select[3]}} & 18'(a_q));

    y_operand[0] = ({19{square_select[0]}} & 19'(a_i))
                 | ({19{power_select[0]}} & {2'b0, ma})
                 | ({19{fourth_select[0]}} & {1'b0, maa});
    y_operand[1] = ({19{square_select[1]}} & 19'(a_q))
                 | ({19{power_select[1]}} & {2'b0, mb})
                 | ({19{fourth_select[1]}} & {1'b0, maa});
    y_operand[2] = ({19{square_select[2]}} & 19'(b_i))
                 | ({19{power_select[2]}} & {2'b0, ma})
                 | ({19{partner_select[2]}} & {2'b0, mb})
                 | ({19{fourth_select[2]}} & {1'b0, mab});
    y_operand[3] = ({19{square_select[3]}} & 19'(b_q))
                 | ({19{power_select[3]}} & {2'b0, ma})
                 | ({19{partner_select[3]}} & {2'b0, mb})
                 | ({19{fourth_select[3]}} & {1'b0, mab});
  end

  // Each product is split on its second operand into a signed high and an
  // unsigned low part, registered, and summed in the next stage.
  logic signed [27:0] product_high [4];
  logic signed [27:0] product_low [4];
  logic               issue_shared;

  assign issue_shared = issue_square | issue_power | issue_fourth_order;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (issue_shared | ((m >= 2) & issue_partner_power)) begin
        product_high[m] <= 28'(x_operand[m]) * 28'($signed(y_operand[m][18:9]));
        product_low[m] <= 28'(x_operand[m]) * 28'($signed({1'b0, y_operand[m][8:0]}));
      end
    end
  end

  // add the halves
  logic signed [35:0] product [4];
  logic signed [35:0] power_own;
  logic signed [35:0] power_partner;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      product[m] = (36'(product_high[m]) <<< 9) + 36'(product_low[m]);
    end
  end

  // Add the four halves of two squares in carry-save form, so that a single
  // carry chain follows the product registers.
  function automatic logic [35:0] power_sum(input logic signed [27:0] high_0,
                                            input logic signed [27:0] low_0,
                                            input logic signed [27:0] high_1,
                                            input logic signed [27:0] low_1);
    logic [35:0] term_0;
    logic [35:0] term_1;
    logic [35:0] term_2;
    logic [35:0] term_3;
    logic [35:0] sum_1;
    logic [35:0] carry_1;
    logic [35:0] sum_2;
    logic [35:0] carry_2;
    term_0 = 36'(high_0) << 9;
    term_1 = 36'(low_0);
    term_2 = 36'(high_1) << 9;
    term_3 = 36'(low_1);
    sum_1 = term_0 ^ term_1 ^ term_2;
    carry_1 = ((term_0 & term_1) | (term_0 & term_2) | (term_1 & term_2)) << 1;
    sum_2 = sum_1 ^ carry_1 ^ term_3;
    carry_2 = ((sum_1 & carry_1) | (sum_1 & term_3) | (carry_1 & term_3)) << 1;
    power_sum = sum_2 + carry_2;
  endfunction

  assign power_own = power_sum(product_high[0], product_low[0], product_high[1], product_low[1]);
  assign power_partner = power_sum(product_high[2], product_low[2], product_high[3], product_low[3]);

  // store ma, mb, maa and mab
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      ma <= 17'(power_own >>> 15);
      mb <= 17'(power_partner >>> 15);
    end
    if (stage_valid[5]) begin
      maa <= 18'(product[0] >>> 15);
      mab <= 18'(product[1] >>> 15);
    end
  end

  // store the kernels
  logic [17:0] kernel_i [4];
  logic [17:0] kernel_q [4];

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      kernel_i[0] <= 18'(product[2] >>> 16);
      kernel_q[0] <= 18'(product[3] >>> 16);
    end
    if (stage_valid[6]) begin
      kernel_i[1] <= 18'(product[2] >>> 16);
      kernel_q[1] <= 18'(product[3] >>> 16);
    end
    if (stage_valid[7]) begin
      kernel_i[2] <= 18'(product[0] >>> 16);
      kernel_q[2] <= 18'(product[1] >>> 16);
      kernel_i[3] <= 18'(product[2] >>> 16);
      kernel_q[3] <= 18'(product[3] >>> 16);
    end
  end

  // Tap memory holds K(n-1) and K(n-2). A clear is made at stage 2, which is
  // safe because the previous sample's FIR reads of the taps ended at least
  // three cycles earlier when the gap is 19 or more.
  logic [71:0] kernels_i;
  logic [71:0] kernels_q;
  logic [71:0] tap1_i;
  logic [71:0] tap1_q;
  logic [71:0] tap2_i;
  logic [71:0] tap2_q;

  assign kernels_i = {kernel_i[3], kernel_i[2], kernel_i[1], kernel_i[0]};
  assign kernels_q = {kernel_q[3], kernel_q[2], kernel_q[1], kernel_q[0]};

  always_ff @(posedge clk) begin
    if (stage_valid[2] & stage_clear[2]) begin
      tap1_i <= '0;
      tap1_q <= '0;
      tap2_i <= '0;
      tap2_q <= '0;
    end else if (stage_valid[8]) begin
      tap1_i <= kernels_i;
      tap1_q <= kernels_q;
      tap2_i <= tap1_i;
      tap2_q <= tap1_q;
    end
  end

  // basis vector X[4t + k] = K_k(n - t)
  assign basis_i = {tap2_i, tap1_i, kernels_i};
  assign basis_q = {tap2_q, tap1_q, kernels_q};

  // signal the FIR and the correlator
  assign kernel_start = stage_valid[6];
  assign kernel_restart = stage_clear[6];
  assign sample_valid = stage_valid[8];

  assign busy = (|stage_valid) | ~gap_clear;

endmodule
