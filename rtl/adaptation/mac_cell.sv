// Complex MAC cell

module mac_cell (
  input  logic               clk,
  input  logic               reset,
  input  logic               load,
  input  logic signed [17:0] a_i,
  input  logic signed [17:0] a_q,
  input  logic signed [17:0] b_i,
  input  logic signed [17:0] b_q,
  input  logic               conjugate,
  input  logic               correlate,
  input  logic               accumulate,
  input  logic               first,
  input  logic               p_entry,
  input  logic [3:0]         block_shift,
  input  logic [63:0]        read_data,
  output logic signed [36:0] product_i,
  output logic signed [36:0] product_q,
  output logic               write_enable,
  output logic               write_saturated,
  output logic [63:0]        write_data,
  output logic signed [41:0] sum_i,
  output logic signed [41:0] sum_q
);

  // Register the operands. Each a part has a second copy for the cross
  // products, so that a register drives only two multipliers. The synthesis
  // settings keep the copies from being merged.
  logic               operand_valid;
  logic signed [17:0] operand_a_i;
  logic signed [17:0] operand_a_q;
  logic signed [17:0] operand_a_i_cross;
  logic signed [17:0] operand_a_q_cross;
  logic signed [17:0] operand_b_i;
  logic signed [17:0] operand_b_q;
  logic [3:0]         operand_mode;
  logic               operand_conjugate;
  logic [3:0]         operand_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      operand_a_i <= a_i;
      operand_a_q <= a_q;
      operand_a_i_cross <= a_i;
      operand_a_q_cross <= a_q;
      operand_b_i <= b_i;
      operand_b_q <= b_q;
      operand_conjugate <= conjugate;
      operand_exponent <= block_shift;
      operand_mode <= {correlate, accumulate, first, p_entry};
    end
  end

  // Split each 18 x 18 product on the b operand into a signed upper half and
  // an unsigned lower half, so that the multiply spans two stages.
  logic signed [9:0]  b_i_low;
  logic signed [9:0]  b_q_low;
  logic signed [8:0]  b_i_high;
  logic signed [8:0]  b_q_high;

  assign b_i_low = $signed({1'b0, operand_b_i[8:0]});
  assign b_q_low = $signed({1'b0, operand_b_q[8:0]});
  assign b_i_high = operand_b_i[17:9];
  assign b_q_high = operand_b_q[17:9];

  logic               partial_valid;
  logic [3:0]         partial_mode;
  logic               partial_conjugate;
  logic [3:0]         partial_exponent;
  logic signed [26:0] ii_high;
  logic signed [27:0] ii_low;
  logic signed [26:0] qq_high;
  logic signed [27:0] qq_low;
  logic signed [26:0] iq_high;
  logic signed [27:0] iq_low;
  logic signed [26:0] qi_high;
  logic signed [27:0] qi_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_mode <= operand_mode;
      partial_conjugate <= operand_conjugate;
      partial_exponent <= operand_exponent;
      ii_high <= operand_a_i * b_i_high;
      ii_low <= operand_a_i * b_i_low;
      qq_high <= operand_a_q * b_q_high;
      qq_low <= operand_a_q * b_q_low;
      iq_high <= operand_a_i_cross * b_q_high;
      iq_low <= operand_a_i_cross * b_q_low;
      qi_high <= operand_a_q_cross * b_i_high;
      qi_low <= operand_a_q_cross * b_i_low;
    end
  end

  // add the partial products
  logic               full_valid;
  logic [3:0]         full_mode;
  logic               full_conjugate;
  logic [3:0]         full_exponent;
  logic signed [35:0] ii;
  logic signed [35:0] qq;
  logic signed [35:0] iq;
  logic signed [35:0] qi;

  always_ff @(posedge clk) begin
    if (reset) begin
      full_valid <= 1'b0;
    end else begin
      full_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      full_mode <= partial_mode;
      full_conjugate <= partial_conjugate;
      full_exponent <= partial_exponent;
      ii <= 36'(ii_high) * 36'sd512 + 36'(ii_low);
      qq <= 36'(qq_high) * 36'sd512 + 36'(qq_low);
      iq <= 36'(iq_high) * 36'sd512 + 36'(iq_low);
      qi <= 36'(qi_high) * 36'sd512 + 36'(qi_low);
    end
  end

  // combine into conj(a) * b or a * b
  logic               product_valid;
  logic               product_correlate;
  logic               product_accumulate;
  logic signed [36:0] exact_i;
  logic signed [36:0] exact_q;

  always_comb begin
    if (full_conjugate) begin
      exact_i = 37'(ii) + 37'(qq);
      exact_q = 37'(iq) - 37'(qi);
    end else begin
      exact_i = 37'(ii) - 37'(qq);
      exact_q = 37'(iq) + 37'(qi);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= full_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (full_valid) begin
      product_correlate <= full_mode[3];
      product_accumulate <= full_mode[2];
      if (full_mode[3]) begin
        product_i <= exact_i >>> full_exponent;
        product_q <= exact_q >>> full_exponent;
      end else begin
        product_i <= exact_i;
        product_q <= exact_q;
      end
    end
  end

  // A correlation product leaves this stage shifted by the block shift (the block exponent
  // less its minimum), and the accumulate stage shifts it on by the rest of 3 or 4. Its
  // rounding bit is formed here from the exact low bits, so that it reaches the accumulator
  // add as a carry-in from a flop.
  localparam int MATRIX_SHIFT = pimc_pkg::MATRIX_SHIFT + pimc_pkg::EXPONENT_MIN;
  localparam int VECTOR_SHIFT = pimc_pkg::VECTOR_SHIFT + pimc_pkg::EXPONENT_MIN;
  localparam int LOW_BITS = pimc_pkg::VECTOR_SHIFT + pimc_pkg::EXPONENT_MAX;

  logic [LOW_BITS-1:0] low_i;
  logic [LOW_BITS-1:0] low_q;
  logic                round_i;
  logic                round_q;

  always_comb begin
    if (full_conjugate) begin
      low_i = ii[LOW_BITS-1:0] + qq[LOW_BITS-1:0];
      low_q = iq[LOW_BITS-1:0] - qi[LOW_BITS-1:0];
    end else begin
      low_i = ii[LOW_BITS-1:0] - qq[LOW_BITS-1:0];
      low_q = iq[LOW_BITS-1:0] + qi[LOW_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (full_valid) begin
      if (!full_mode[3]) begin
        round_i <= 1'b0;
        round_q <= 1'b0;
      end else if (full_mode[0]) begin
        round_i <= low_i[4'(VECTOR_SHIFT - 1) + full_exponent];
        round_q <= low_q[4'(VECTOR_SHIFT - 1) + full_exponent];
      end else if (4'(MATRIX_SHIFT) + full_exponent == 4'd0) begin
        round_i <= 1'b0;
        round_q <= 1'b0;
      end else begin
        round_i <= low_i[4'(MATRIX_SHIFT) + full_exponent - 4'd1];
        round_q <= low_q[4'(MATRIX_SHIFT) + full_exponent - 4'd1];
      end
    end
  end

  // Register the addend choice with the product, so that the add sees only a
  // two-way choice. The accumulator word arrives in the cycle before the
  // product and is zero for a first update and for every CG slot.
  logic               full_correlate;
  logic               full_first;
  logic               full_p_entry;
  logic               add_sum;
  logic [63:0]        read_word;
  logic               shift_none;
  logic               shift_matrix;
  logic               shift_vector;

  assign full_correlate = full_mode[3];
  assign full_first = full_mode[1];
  assign full_p_entry = full_mode[0];

  always_ff @(posedge clk) begin
    if (full_valid) begin
      add_sum <= !full_correlate && !full_first;
      read_word <= (full_correlate && !full_first) ? read_data : 64'd0;
      shift_none <= !full_correlate;
      shift_matrix <= full_correlate && !full_p_entry;
      shift_vector <= full_correlate && full_p_entry;
    end
  end

  // add to the accumulator word or the running sum
  logic signed [41:0] addend_i;
  logic signed [41:0] addend_q;
  logic signed [41:0] term_i;
  logic signed [41:0] term_q;
  logic signed [41:0] total_i;
  logic signed [41:0] total_q;

  assign addend_i = add_sum ? sum_i : 42'($signed(read_word[31:0]));
  assign addend_q = add_sum ? sum_q : 42'($signed(read_word[63:32]));

  assign term_i = ({42{shift_none}} & 42'(product_i))
                | ({42{shift_matrix}} & 42'(product_i >>> MATRIX_SHIFT))
                | ({42{shift_vector}} & 42'(product_i >>> VECTOR_SHIFT));
  assign term_q = ({42{shift_none}} & 42'(product_q))
                | ({42{shift_matrix}} & 42'(product_q >>> MATRIX_SHIFT))
                | ({42{shift_vector}} & 42'(product_q >>> VECTOR_SHIFT));

  assign total_i = addend_i + term_i + 42'(round_i);
  assign total_q = addend_q + term_q + 42'(round_q);

  always_ff @(posedge clk) begin
    if (product_valid && product_accumulate) begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // Register the correlation sum and saturate it onto the SRAM pins one cycle
  // later. No address is read again within one update, so the late write is safe.
  logic signed [41:0] entry_sum_i;
  logic signed [41:0] entry_sum_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= product_valid && product_correlate;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_correlate) begin
      entry_sum_i <= total_i;
      entry_sum_q <= total_q;
    end
  end

  function automatic logic outside32(input logic signed [41:0] value);
    outside32 = (value[41:31] != {11{value[41]}});
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [41:0] value);
    if (value > 42'sh0007fffffff) begin
      saturate32 = 32'h7fffffff;
    end else if (value < -42'sh00080000000) begin
      saturate32 = 32'h80000000;
    end else begin
      saturate32 = value[31:0];
    end
  endfunction

  assign write_data = {saturate32(entry_sum_q), saturate32(entry_sum_i)};
  assign write_saturated = outside32(entry_sum_i) || outside32(entry_sum_q);

endmodule
