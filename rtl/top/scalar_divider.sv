// Shared scalar divider

module scalar_divider (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [1:0]       half_reset,
  input  logic [3:0]       pair_reset,
  input  logic [7:0]       div_req,
  input  logic [7:0][47:0] div_num,
  input  logic [7:0][47:0] div_den,
  output logic [7:0]       answer_arriving,
  output logic [7:0]       div_ack,
  output logic [3:0][17:0] pair_quot,
  output logic [3:0][7:0]  pair_exp,
  output logic [3:0]       pair_err,
  output logic             division_served
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    COLLECT,
    SCALE,
    NORMALIZE,
    ITERATE
  } divider_state_t;

  divider_state_t   state;
  logic [1:0][3:0]  half_request;
  logic [7:0]       pending;
  logic [7:0]       taken;
  logic [2:0]       pointer;
  logic [2:0]       candidate;
  logic [2:0]       grant;
  logic             grant_found;
  logic [2:0]       selected;
  logic [4:0]       step;
  logic             last_step;
  logic [1:0][47:0] half_num;
  logic [1:0][47:0] half_den;
  logic [47:0]      operand_num;
  logic [47:0]      operand_den;
  logic [5:0]       num_shift;
  logic [5:0]       den_shift;
  logic             den_invalid;
  logic             num_zero;
  logic [47:0]      remainder;
  logic [46:0]      divisor;
  logic [7:0]       exponent;
  // Bit 47 of a non-negative difference is always clear.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0]      difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             quotient_bit;
  logic [46:0]      remainder_next;
  logic [15:0]      quotient;
  logic [7:0]       answer_ack;
  logic [17:0]      answer_quot;
  logic [7:0]       answer_exp;
  logic             answer_err;
  logic [1:0][3:0]  half_ack;
  logic [1:0][17:0] half_quot;
  logic [1:0][7:0]  half_exp;
  logic [1:0]       half_err;

  function automatic logic [5:0] leading_zeros(input logic [46:0] value);
    leading_zeros = 6'd0;
    for (int position = 0; position < 47; position++) begin
      if (value[position])
        leading_zeros = 6'(46 - position);
    end
  endfunction

  // Collect requests from each half of the strip
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (half_reset[half])
        half_request[half] <= 4'd0;
      else
        half_request[half] <= div_req[4 * half +: 4];
    end
  end

  // Take the first pending branch at or after the pointer
  always_comb begin
    grant = pointer;
    grant_found = 1'b0;
    for (int offset = 7; offset >= 0; offset--) begin
      candidate = pointer + 3'(offset);
      if (pending[candidate]) begin
        grant = candidate;
        grant_found = 1'b1;
      end
    end
  end

  assign taken = (state == IDLE && grant_found) ? 8'd1 << grant : 8'd0;
  assign last_step = state == ITERATE && step == 5'd16;

  always_ff @(posedge clk) begin
    if (core_reset)
      pending <= 8'd0;
    else
      pending <= (pending & ~taken) | half_request;
  end

  // Sequence one division
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      pointer <= 3'd0;
      step <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (grant_found) begin
            state <= FETCH;
            pointer <= grant + 3'd1;
          end
        end
        FETCH: state <= COLLECT;
        COLLECT: state <= SCALE;
        SCALE: state <= NORMALIZE;
        NORMALIZE: begin
          state <= ITERATE;
          step <= 5'd0;
        end
        ITERATE: begin
          step <= step + 5'd1;
          if (last_step)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && grant_found)
      selected <= grant;
  end

  // Fetch the held operands through the half that holds the branch
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (state == FETCH && selected[2] == half[0]) begin
        half_num[half] <= div_num[{1'(half), selected[1:0]}];
        half_den[half] <= div_den[{1'(half), selected[1:0]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == COLLECT) begin
      operand_num <= half_num[selected[2]];
      operand_den <= half_den[selected[2]];
    end
  end

  // Find both shifts and the special cases
  always_ff @(posedge clk) begin
    if (state == SCALE) begin
      num_shift <= leading_zeros(operand_num[46:0]);
      den_shift <= leading_zeros(operand_den[46:0]);
      den_invalid <= operand_den[47] | (operand_den == 48'd0);
      num_zero <= operand_num == 48'd0;
    end
  end

  // Normalize both operands to bit 46, then divide restoring, one quotient bit per cycle
  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign quotient_bit = ~difference[48];
  assign remainder_next = quotient_bit ? difference[46:0] : remainder[46:0];

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      remainder <= {1'b0, operand_num[46:0] << num_shift};
      divisor <= operand_den[46:0] << den_shift;
      exponent <= {2'b00, den_shift} - {2'b00, num_shift} - 8'd16;
    end else if (state == ITERATE) begin
      remainder <= {remainder_next, 1'b0};
      quotient <= {quotient[14:0], quotient_bit};
    end
  end

  // Answer the branch
  always_ff @(posedge clk) begin
    if (core_reset)
      answer_ack <= 8'd0;
    else if (last_step)
      answer_ack <= 8'd1 << selected;
    else
      answer_ack <= 8'd0;
  end

  always_ff @(posedge clk) begin
    if (last_step) begin
      answer_err <= den_invalid;
      if (den_invalid) begin
        answer_quot <= 18'h1FFFF;
        answer_exp <= 8'd0;
      end else if (num_zero) begin
        answer_quot <= 18'd0;
        answer_exp <= 8'd0;
      end else begin
        answer_quot <= {1'b0, quotient, quotient_bit};
        answer_exp <= exponent;
      end
    end
  end

  // Count the answer one station towards the register file
  always_ff @(posedge clk) begin
    if (core_reset)
      division_served <= 1'b0;
    else
      division_served <= |answer_ack;
  end

  // Return through the half and pair stations
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (half_reset[half])
        half_ack[half] <= 4'd0;
      else
        half_ack[half] <= answer_ack[4 * half +: 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (|answer_ack[4 * half +: 4]) begin
        half_quot[half] <= answer_quot;
        half_exp[half] <= answer_exp;
        half_err[half] <= answer_err;
      end
    end
  end

  assign answer_arriving = half_ack;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (pair_reset[pair])
        div_ack[2 * pair +: 2] <= 2'd0;
      else
        div_ack[2 * pair +: 2] <= answer_arriving[2 * pair +: 2];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (|answer_arriving[2 * pair +: 2]) begin
        pair_quot[pair] <= half_quot[pair / 2];
        pair_exp[pair] <= half_exp[pair / 2];
        pair_err[pair] <= half_err[pair / 2];
      end
    end
  end

endmodule
