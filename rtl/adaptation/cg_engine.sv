// Conjugate-gradient sequencer

module cg_engine (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 start,
  input  logic                                 stop,
  input  logic [3:0]                           iterations,
  input  logic [16:0]                          diag_load,
  input  logic [215:0]                         active_i,
  input  logic [215:0]                         active_q,
  input  logic                                 bank_ready,
  input  logic                                 bank_unsound,
  output logic                                 running,
  output logic                                 division_pending,
  output logic                                 result_start,
  output logic                                 result_write,
  output logic [3:0]                           result_entry,
  output logic [17:0]                          result_value_i,
  output logic [17:0]                          result_value_q,
  output logic                                 iterate_done,
  output logic                                 solve_done_pulse,
  output logic                                 diverr_pulse,
  output logic                                 skip_pulse,
  output logic                                 step_request,
  output logic                                 step_busy,
  output logic                                 step_last,
  input  logic                                 step_grant,
  output logic [pimc_pkg::MAC_CELLS-1:0]       cg_load,
  output logic [pimc_pkg::MAC_CELLS-1:0]       cg_conjugate,
  output logic [pimc_pkg::MAC_CELLS-1:0]       cg_accumulate,
  output logic [pimc_pkg::MAC_CELLS-1:0]       cg_first,
  output logic [18*pimc_pkg::MAC_CELLS-1:0]    cg_a_i,
  output logic [18*pimc_pkg::MAC_CELLS-1:0]    cg_a_q,
  output logic [18*pimc_pkg::MAC_CELLS-1:0]    cg_b_i,
  output logic [18*pimc_pkg::MAC_CELLS-1:0]    cg_b_q,
  input  logic signed [36:0]                   product_i,
  input  logic signed [36:0]                   product_q,
  input  logic [42*pimc_pkg::MAC_CELLS-1:0]    sum_i,
  input  logic [42*pimc_pkg::MAC_CELLS-1:0]    sum_q,
  output logic [1:0]                           solve_read_enable,
  output logic [11:0]                          solve_read_address,
  input  logic [127:0]                         solve_read_data,
  output logic                                 vector_read_enable,
  output logic [5:0]                           vector_read_address,
  input  logic [63:0]                          vector_read_data,
  output logic                                 vector_write_enable,
  output logic [5:0]                           vector_write_address,
  output logic [63:0]                          vector_write_data,
  output logic                                 div_req,
  output logic [47:0]                          div_num,
  output logic [47:0]                          div_den,
  input  logic                                 div_ack,
  input  logic [17:0]                          div_quot,
  input  logic [7:0]                           div_exp,
  input  logic                                 div_err
);

  localparam int CELLS = pimc_pkg::MAC_CELLS;
  localparam int ROW_SLOTS = 6 * (3 - CELLS);
  // Slot stages after issue: the cell operands are registered at 5, the
  // product is ready at 9 and the running sum at 10.
  localparam int OPERAND_STAGE = 4;
  localparam int BASE_READ_STAGE = 8;
  localparam int PRODUCT_STAGE = 9;
  localparam int SUM_STAGE = 10;
  localparam int STEP_STAGE = 10;
  localparam int UPDATE_STAGE = 11;
  localparam int STAGES = 12;

  // place the vectors in the CG vector SRAM
  localparam logic [1:0] VECTOR_W = 2'd0;
  localparam logic [1:0] VECTOR_R = 2'd1;
  localparam logic [1:0] VECTOR_D = 2'd2;
  localparam logic [1:0] VECTOR_Q = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    DIAGONAL,
    START_ROWS,
    START_NORM,
    MATVEC,
    INNER_DQ,
    DIVIDE_A,
    UPDATE_W,
    UPDATE_R_LOW,
    UPDATE_R_HIGH,
    INNER_RR,
    DIVIDE_B,
    UPDATE_D,
    RELOAD
  } phase_t;

  phase_t phase;

  // saturate and find exponents
  function automatic logic [31:0] saturate32(input logic signed [68:0] value);
    if (value > 69'sh0007fffffff) begin
      saturate32 = 32'h7fffffff;
    end else if (value < -69'sh00080000000) begin
      saturate32 = 32'h80000000;
    end else begin
      saturate32 = value[31:0];
    end
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [32:0] value);
    if (value > 33'sh0001ffff) begin
      saturate18 = 18'h1ffff;
    end else if (value < -33'sh00020000) begin
      saturate18 = 18'h20000;
    end else begin
      saturate18 = value[17:0];
    end
  endfunction

  // Add the load to the low 18 bits alone and only test the upper bits, so that no
  // 33-bit carry chain sits between the scaled entry and the cell operand.
  function automatic logic [17:0] load_saturate18(input logic signed [31:0] value, input logic [16:0] load);
    logic [18:0] low_sum;
    logic [13:0] high;
    logic        carry;
    logic        high_zero;
    logic        high_ones;
    logic        upper_zero;
    logic        upper_ones;
    low_sum = {1'b0, value[17:0]} + {2'b0, load};
    carry = low_sum[18];
    high = value[31:18];
    high_zero = (high == 14'h0000);
    high_ones = (high == 14'h3fff);
    upper_zero = carry ? high_ones : high_zero;
    upper_ones = !carry && high_ones;
    if ((upper_zero && !low_sum[17]) || (upper_ones && low_sum[17])) begin
      load_saturate18 = low_sum[17:0];
    end else if (!high[13] || (carry && high_ones)) begin
      load_saturate18 = 18'h1ffff;
    end else begin
      load_saturate18 = 18'h20000;
    end
  endfunction

  function automatic logic [3:0] view_exponent(input logic [30:0] folded);
    view_exponent = '0;
    for (int b = 17; b <= 30; b++) begin
      if (folded[b]) begin
        view_exponent = 4'(b - 16);
      end
    end
  endfunction

  function automatic logic [30:0] fold(input logic [31:0] value);
    fold = value[30:0] ^ {31{value[31]}};
  endfunction

  function automatic logic [68:0] shift_wide(input logic signed [36:0] value, input logic signed [9:0] amount);
    logic signed [68:0] wide;
    logic [5:0]         right;
    if (!amount[9]) begin
      if (amount > 10'sd32) begin
        wide = (value == '0) ? '0 : (value[36] ? -69'sd1 <<< 40 : 69'sd1 <<< 40);
      end else begin
        wide = 69'(value) <<< amount[5:0];
      end
    end else begin
      if (amount < -10'sd40) begin
        right = 6'd40;
      end else begin
        right = 6'(-amount);
      end
      wide = 69'(value >>> right);
    end
    shift_wide = wide;
  endfunction

  // locate matrix entry (u, v), u <= v, in its lane
  function automatic logic [5:0] locate(input logic [3:0] u, input logic [3:0] v);
    logic [5:0] base;
    logic [2:0] even;
    logic [2:0] odd;
    case (u[3:1])
      3'd0: base = 6'd0;
      3'd1: base = 6'd6;
      3'd2: base = 6'd11;
      3'd3: base = 6'd15;
      3'd4: base = 6'd18;
      default: base = 6'd20;
    endcase
    even = u[0] ? v[3:1] : u[3:1];
    odd = u[0] ? u[3:1] : v[3:1];
    if (u[0] == v[0]) begin
      locate = base + 6'(v[3:1] - u[3:1]) + (u[0] ? 6'd21 : 6'd0);
    end else begin
      locate = 6'(even) * 6'd6 + 6'(odd);
    end
  endfunction

  // classify the phase
  logic       array_phase;
  logic       local_phase;
  logic       row_phase;
  logic [3:0] slot_limit;
  logic [3:0] phase_steps;
  phase_t     follow;

  assign array_phase = (phase == START_ROWS) || (phase == START_NORM) || (phase == MATVEC) || (phase == INNER_DQ)
                    || (phase == UPDATE_W) || (phase == UPDATE_R_LOW) || (phase == UPDATE_R_HIGH)
                    || (phase == INNER_RR) || (phase == UPDATE_D);
  assign local_phase = (phase == DIAGONAL) || (phase == RELOAD);
  assign row_phase = (phase == START_ROWS) || (phase == MATVEC);

  always_comb begin
    case (phase)
      START_ROWS: slot_limit = 4'(ROW_SLOTS + 1);
      MATVEC: slot_limit = 4'(ROW_SLOTS);
      UPDATE_R_LOW: slot_limit = 4'd6;
      UPDATE_R_HIGH: slot_limit = 4'd6;
      default: slot_limit = 4'd12;
    endcase
  end

  // issue steps
  logic       issuing;
  logic [3:0] slot;
  logic [3:0] steps_left;
  logic [3:0] row;
  logic       slot_final;
  logic       self_grant;
  logic       begin_step;

  assign slot_final = issuing && (slot == slot_limit - 4'd1);
  assign step_request = array_phase && (steps_left != 4'd0) && (!issuing || slot_final) && !stop;
  assign self_grant = local_phase && (steps_left != 4'd0) && !issuing && !stop;
  assign begin_step = (array_phase && step_grant) || self_grant;
  assign step_busy = issuing && array_phase;
  assign step_last = slot_final && array_phase;

  // track the pipeline
  logic [STAGES:1] stage_valid;
  logic            finish_valid;
  logic            finish_shift_valid;
  logic            finish_value_valid;
  logic            write_valid;
  logic            copy_pending;
  logic            pipeline_busy;
  logic            drained;
  logic            division_waiting;

  assign pipeline_busy = (|stage_valid) || finish_valid || finish_shift_valid || finish_value_valid
                      || write_valid || copy_pending;
  assign drained = (steps_left == 4'd0) && !issuing && !pipeline_busy;

  // order the phases
  logic [3:0] iteration;
  logic [3:0] iteration_limit;
  logic       finish;
  logic       finish_done;
  logic       finish_error;
  logic       finish_skip;
  logic       advance;

  always_comb begin
    finish = 1'b0;
    finish_done = 1'b0;
    finish_error = 1'b0;
    finish_skip = 1'b0;
    advance = 1'b0;
    follow = phase;
    case (phase)
      IDLE: begin
        follow = LOAD;
        advance = start;
      end
      LOAD: begin
        follow = DIAGONAL;
        advance = bank_ready;
        finish_skip = bank_ready && bank_unsound;
      end
      DIAGONAL: begin
        follow = START_ROWS;
        advance = drained;
      end
      START_ROWS: begin
        follow = START_NORM;
        advance = drained;
      end
      START_NORM: begin
        follow = MATVEC;
        advance = drained;
      end
      MATVEC: begin
        follow = INNER_DQ;
        advance = drained;
      end
      INNER_DQ: begin
        follow = DIVIDE_A;
        advance = drained;
      end
      DIVIDE_A: begin
        follow = UPDATE_W;
        advance = div_ack;
        finish_error = div_ack && div_err;
      end
      UPDATE_W: begin
        follow = UPDATE_R_LOW;
        advance = drained;
      end
      UPDATE_R_LOW: begin
        follow = UPDATE_R_HIGH;
        advance = drained;
      end
      UPDATE_R_HIGH: begin
        follow = INNER_RR;
        advance = drained;
      end
      INNER_RR: begin
        follow = DIVIDE_B;
        advance = drained;
      end
      DIVIDE_B: begin
        follow = UPDATE_D;
        advance = div_ack;
        finish_error = div_ack && div_err;
        finish_done = div_ack && !div_err && (iteration == iteration_limit);
      end
      UPDATE_D: begin
        follow = RELOAD;
        advance = drained;
      end
      default: begin
        follow = MATVEC;
        advance = drained;
      end
    endcase

    // A stopped solve ends once its step and any division in flight are done.
    if (phase != IDLE && stop && !issuing && !pipeline_busy && (!division_waiting || div_ack)) begin
      finish = 1'b1;
      finish_done = 1'b0;
      finish_error = 1'b0;
      finish_skip = 1'b0;
    end else if (finish_error || finish_done || finish_skip) begin
      finish = 1'b1;
    end
  end

  always_comb begin
    case (follow)
      START_ROWS: phase_steps = 4'd12;
      MATVEC: phase_steps = 4'd12;
      DIVIDE_A: phase_steps = 4'd0;
      DIVIDE_B: phase_steps = 4'd0;
      LOAD: phase_steps = 4'd0;
      default: phase_steps = 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      steps_left <= '0;
      issuing <= 1'b0;
      slot <= '0;
      row <= '0;
      solve_done_pulse <= 1'b0;
      diverr_pulse <= 1'b0;
      skip_pulse <= 1'b0;
    end else begin
      solve_done_pulse <= 1'b0;
      diverr_pulse <= 1'b0;
      skip_pulse <= 1'b0;

      if (finish) begin
        phase <= IDLE;
        steps_left <= '0;
        solve_done_pulse <= finish_done;
        diverr_pulse <= finish_error;
        skip_pulse <= finish_skip;
      end else if (advance) begin
        phase <= follow;
        steps_left <= phase_steps;
      end else if (begin_step) begin
        steps_left <= steps_left - 4'd1;
      end

      if (begin_step) begin
        issuing <= 1'b1;
        slot <= '0;
        row <= 4'd12 - steps_left;
      end else if (slot_final) begin
        issuing <= 1'b0;
      end else if (issuing) begin
        slot <= slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      iteration <= '0;
      iteration_limit <= 4'd1;
    end else if (start && phase == IDLE) begin
      iteration <= 4'd1;
      if (iterations == 4'd0) begin
        iteration_limit <= 4'd1;
      end else if (iterations > 4'd12) begin
        iteration_limit <= 4'd12;
      end else begin
        iteration_limit <= iterations;
      end
    end else if (advance && phase == RELOAD) begin
      iteration <= iteration + 4'd1;
    end
  end

  assign running = (phase != IDLE);

  // describe the slot at issue
  logic [3:0] entry;
  logic [1:0] lane_valid;
  logic [3:0] lane_column [0:1];
  logic [1:0] lane_conjugate;
  logic [1:0] lane_diagonal;
  logic [5:0] lane_address [0:1];
  logic       p_slot;
  logic       p_lane;
  logic       row_end;
  logic       issue_valid;

  assign issue_valid = issuing;
  assign p_slot = (phase == START_ROWS) && (slot == 4'(ROW_SLOTS));
  assign p_lane = (row >= 4'd3);
  assign row_end = row_phase && (slot == 4'(ROW_SLOTS - 1));

  always_comb begin
    entry = slot;
    if (phase == UPDATE_R_HIGH) begin
      entry = slot + 4'd6;
    end else if (row_phase) begin
      entry = row;
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [3:0] column;
      logic [2:0] index;
      logic       active;
      if (CELLS == 2) begin
        index = slot[2:0];
        active = 1'b1;
      end else begin
        index = (slot >= 4'd6) ? 3'(slot - 4'd6) : slot[2:0];
        active = ((slot >= 4'd6) == 1'(l));
      end
      column = {index, row[0] ^ 1'(l)};
      lane_column[l] = column;
      lane_conjugate[l] = (column < row);
      lane_diagonal[l] = (column == row);
      lane_address[l] = (column < row) ? locate(column, row) : locate(row, column);
      lane_valid[l] = row_phase && !p_slot && active;
    end
  end

  // carry slot tags down the pipeline
  logic [3:0] stage_entry [1:STAGES];
  logic [STAGES:1] stage_row_end;
  logic [STAGES:1] stage_final;
  logic [4:1] stage_p;
  logic [4:1] stage_first;
  logic [1:0] stage_lane_valid [1:4];
  logic [1:0] stage_lane_conjugate [1:4];
  logic [1:0] stage_lane_diagonal [1:4];
  logic [3:0] stage_column_0 [1:4];
  logic [3:0] stage_column_1 [1:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_entry[1] <= entry;
      stage_row_end[1] <= row_end;
      stage_final[1] <= slot_final;
      stage_p[1] <= p_slot;
      stage_first[1] <= (slot == 4'd0);
      stage_lane_valid[1] <= lane_valid;
      stage_lane_conjugate[1] <= lane_conjugate;
      stage_lane_diagonal[1] <= lane_diagonal;
      stage_column_0[1] <= lane_column[0];
      stage_column_1[1] <= lane_column[1];
    end
    for (int k = 2; k <= STAGES; k++) begin
      if (stage_valid[k-1]) begin
        stage_entry[k] <= stage_entry[k-1];
        stage_row_end[k] <= stage_row_end[k-1];
        stage_final[k] <= stage_final[k-1];
      end
    end
    for (int k = 2; k <= 4; k++) begin
      if (stage_valid[k-1]) begin
        stage_p[k] <= stage_p[k-1];
        stage_first[k] <= stage_first[k-1];
        stage_lane_valid[k] <= stage_lane_valid[k-1];
        stage_lane_conjugate[k] <= stage_lane_conjugate[k-1];
        stage_lane_diagonal[k] <= stage_lane_diagonal[k-1];
        stage_column_0[k] <= stage_column_0[k-1];
        stage_column_1[k] <= stage_column_1[k-1];
      end
    end
  end

  // read the solve bank
  always_ff @(posedge clk) begin
    if (reset) begin
      solve_read_enable <= '0;
    end else if (issue_valid && phase == DIAGONAL) begin
      solve_read_enable <= 2'b01;
    end else if (issue_valid && p_slot) begin
      solve_read_enable <= {p_lane, !p_lane};
    end else if (issue_valid) begin
      solve_read_enable <= lane_valid;
    end else begin
      solve_read_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      if (phase == DIAGONAL) begin
        solve_read_address[5:0] <= locate(slot, slot);
      end else if (p_slot) begin
        solve_read_address[5:0] <= 6'(row) + 6'd42;
        solve_read_address[11:6] <= 6'(row) + 6'd33;
      end else begin
        solve_read_address[5:0] <= lane_address[0];
        solve_read_address[11:6] <= lane_address[1];
      end
    end
  end

  // Read the operand vector at issue and the base vector eight cycles later.
  // The r update reads both, so it runs as two steps of six entries.
  logic       operand_read;
  logic [1:0] operand_vector;
  logic       base_read;
  logic [1:0] base_vector;

  always_comb begin
    operand_read = 1'b0;
    operand_vector = VECTOR_Q;
    case (phase)
      START_NORM: begin
        operand_read = 1'b1;
        operand_vector = VECTOR_R;
      end
      INNER_RR: begin
        operand_read = 1'b1;
        operand_vector = VECTOR_R;
      end
      INNER_DQ: operand_read = 1'b1;
      UPDATE_R_LOW: operand_read = 1'b1;
      UPDATE_R_HIGH: operand_read = 1'b1;
      RELOAD: begin
        operand_read = 1'b1;
        operand_vector = VECTOR_D;
      end
      default: operand_read = 1'b0;
    endcase
  end

  assign base_read = stage_valid[BASE_READ_STAGE] && ((phase == UPDATE_W) || (phase == UPDATE_R_LOW) || (phase == UPDATE_R_HIGH) || (phase == UPDATE_D));
  assign base_vector = (phase == UPDATE_W) ? VECTOR_W : VECTOR_R;

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_read_enable <= 1'b0;
    end else begin
      vector_read_enable <= base_read || (issue_valid && operand_read);
    end
  end

  always_ff @(posedge clk) begin
    if (base_read) begin
      vector_read_address <= {base_vector, stage_entry[BASE_READ_STAGE]};
    end else if (issue_valid && operand_read) begin
      vector_read_address <= {operand_vector, entry};
    end
  end

  logic        vector_read_issued;
  logic [63:0] vector_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_read_issued <= 1'b0;
    end else begin
      vector_read_issued <= vector_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_read_issued) begin
      vector_hold <= vector_read_data;
    end
  end

  // select the view exponent
  logic [3:0]  exponent_r;
  logic [3:0]  exponent_d;
  logic [3:0]  exponent_q;
  logic [3:0]  exponent_cache;
  logic [3:0]  exponent_normal;
  logic [30:0] written_or;
  logic [30:0] diagonal_or;
  logic [3:0]  view_shift;

  always_comb begin
    case (phase)
      START_NORM: view_shift = exponent_r;
      INNER_RR: view_shift = exponent_r;
      RELOAD: view_shift = exponent_d;
      default: view_shift = exponent_q;
    endcase
  end

  // scale reads to 18-bit views
  logic signed [17:0] view_i;
  logic signed [17:0] view_q;
  logic signed [31:0] scaled_i [0:1];
  logic signed [31:0] scaled_q [0:1];

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      view_i <= 18'($signed(vector_hold[31:0]) >>> view_shift);
      view_q <= 18'($signed(vector_hold[63:32]) >>> view_shift);
      for (int l = 0; l < 2; l++) begin
        scaled_i[l] <= $signed(solve_read_data[64*l +: 32]) >>> exponent_normal;
        scaled_q[l] <= $signed(solve_read_data[64*l+32 +: 32]) >>> exponent_normal;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      diagonal_or <= '0;
    end else if (stage_valid[3] && phase == DIAGONAL && !solve_read_data[31]) begin
      diagonal_or <= diagonal_or | solve_read_data[30:0];
    end
  end

  // hold DIAG_LOAD for the whole solve
  logic [16:0] diag_hold;

  always_ff @(posedge clk) begin
    if (start && phase == IDLE) begin
      diag_hold <= diag_load;
    end
  end

  // normalize matrix entries
  logic signed [17:0] normal_i [0:1];
  logic signed [17:0] normal_q [0:1];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      normal_i[l] = load_saturate18(scaled_i[l], stage_lane_diagonal[4][l] ? diag_hold : 17'd0);
      normal_q[l] = load_saturate18(scaled_q[l], 17'd0);
    end
  end

  // cache the start vector and then d18
  logic signed [17:0] cache_i [0:11];
  logic signed [17:0] cache_q [0:11];
  logic               cache_write;

  assign cache_write = stage_valid[4] && ((phase == START_NORM) || (phase == RELOAD));

  always_ff @(posedge clk) begin
    for (int e = 0; e < 12; e++) begin
      if (start && phase == IDLE) begin
        cache_i[e] <= active_i[18*e +: 18];
        cache_q[e] <= active_q[18*e +: 18];
      end else if (cache_write && stage_entry[4] == 4'(e)) begin
        cache_i[e] <= view_i;
        cache_q[e] <= view_q;
      end
    end
  end

  // take scalars from the divider
  logic signed [17:0] scalar;
  logic signed [9:0]  update_shift;
  logic signed [9:0]  share_a;
  logic signed [9:0]  twice_r;
  logic signed [9:0]  twice_r_new;
  logic signed [9:0]  exponent_quotient;
  logic signed [9:0]  shift_w;
  logic signed [9:0]  shift_r;
  logic signed [9:0]  shift_d;

  assign exponent_quotient = 10'($signed(div_exp));
  assign twice_r_new = 10'(exponent_r) * 10'sd2;
  assign share_a = exponent_quotient + twice_r;
  assign shift_w = share_a - 10'(exponent_q);
  assign shift_r = share_a - 10'(exponent_cache);
  assign shift_d = exponent_quotient + twice_r_new - twice_r + 10'(exponent_cache);

  logic signed [9:0] shift_w_hold;
  logic signed [9:0] shift_r_hold;

  always_ff @(posedge clk) begin
    if (div_ack && phase == DIVIDE_A) begin
      scalar <= $signed(div_quot);
      shift_w_hold <= shift_w;
      shift_r_hold <= shift_r;
    end else if (div_ack && phase == DIVIDE_B) begin
      scalar <= $signed(div_quot);
      shift_r_hold <= shift_d;
    end
  end

  always_comb begin
    if (phase == UPDATE_W) begin
      update_shift = shift_w_hold;
    end else begin
      update_shift = shift_r_hold;
    end
  end

  // drive the cell operands
  logic       operand_lane [0:CELLS-1];
  logic [3:0] operand_column [0:CELLS-1];

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      if (CELLS == 2) begin
        operand_lane[c] = 1'(c);
      end else begin
        operand_lane[c] = stage_lane_valid[4][1];
      end
      operand_column[c] = operand_lane[c] ? stage_column_1[4] : stage_column_0[4];
    end
  end

  // select the cell operands
  logic [CELLS-1:0]    cell_load;
  logic [CELLS-1:0]    cell_conjugate;
  logic [CELLS-1:0]    cell_accumulate;
  logic [CELLS-1:0]    cell_first;
  logic [18*CELLS-1:0] cell_a_i;
  logic [18*CELLS-1:0] cell_a_q;
  logic [18*CELLS-1:0] cell_b_i;
  logic [18*CELLS-1:0] cell_b_q;

  always_comb begin
    cell_load = '0;
    cell_conjugate = '0;
    cell_accumulate = '0;
    cell_first = '0;
    cell_a_i = '0;
    cell_a_q = '0;
    cell_b_i = '0;
    cell_b_q = '0;
    if (stage_valid[OPERAND_STAGE]) begin
      case (phase)
        START_ROWS, MATVEC: begin
          for (int c = 0; c < CELLS; c++) begin
            cell_load[c] = stage_lane_valid[4][operand_lane[c]];
            cell_conjugate[c] = stage_lane_conjugate[4][operand_lane[c]];
            cell_accumulate[c] = 1'b1;
            cell_first[c] = stage_first[4];
            cell_a_i[18*c +: 18] = normal_i[operand_lane[c]];
            cell_a_q[18*c +: 18] = normal_q[operand_lane[c]];
            cell_b_i[18*c +: 18] = cache_i[operand_column[c]];
            cell_b_q[18*c +: 18] = cache_q[operand_column[c]];
          end
        end
        START_NORM, INNER_RR: begin
          cell_load[0] = 1'b1;
          cell_conjugate[0] = 1'b1;
          cell_accumulate[0] = 1'b1;
          cell_first[0] = (stage_entry[4] == 4'd0);
          cell_a_i[17:0] = view_i;
          cell_a_q[17:0] = view_q;
          cell_b_i[17:0] = view_i;
          cell_b_q[17:0] = view_q;
        end
        INNER_DQ: begin
          cell_load[0] = 1'b1;
          cell_conjugate[0] = 1'b1;
          cell_accumulate[0] = 1'b1;
          cell_first[0] = (stage_entry[4] == 4'd0);
          cell_a_i[17:0] = cache_i[stage_entry[4]];
          cell_a_q[17:0] = cache_q[stage_entry[4]];
          cell_b_i[17:0] = view_i;
          cell_b_q[17:0] = view_q;
        end
        UPDATE_W, UPDATE_D: begin
          cell_load[0] = 1'b1;
          cell_a_i[17:0] = scalar;
          cell_b_i[17:0] = cache_i[stage_entry[4]];
          cell_b_q[17:0] = cache_q[stage_entry[4]];
        end
        UPDATE_R_LOW, UPDATE_R_HIGH: begin
          cell_load[0] = 1'b1;
          cell_a_i[17:0] = scalar;
          cell_b_i[17:0] = view_i;
          cell_b_q[17:0] = view_q;
        end
        default: cell_load = '0;
      endcase
    end
  end

  // Register the operands here, so that the normalize adder and the operand
  // selects do not share a cycle with the array's own select.
  always_ff @(posedge clk) begin
    if (reset) begin
      cg_load <= '0;
    end else begin
      cg_load <= cell_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[OPERAND_STAGE]) begin
      cg_conjugate <= cell_conjugate;
      cg_accumulate <= cell_accumulate;
      cg_first <= cell_first;
      cg_a_i <= cell_a_i;
      cg_a_q <= cell_a_q;
      cg_b_i <= cell_b_i;
      cg_b_q <= cell_b_q;
    end
  end

  // capture the p entry of a start row
  logic signed [31:0] p_scaled_i;
  logic signed [31:0] p_scaled_q;

  always_ff @(posedge clk) begin
    if (stage_valid[4] && stage_p[4]) begin
      p_scaled_i <= scaled_i[stage_entry[4] >= 4'd3];
      p_scaled_q <= scaled_q[stage_entry[4] >= 4'd3];
    end
  end

  // shift the scaled product, then saturate it
  logic signed [68:0] step_wide_i;
  logic signed [68:0] step_wide_q;
  logic [31:0]        step_i;
  logic [31:0]        step_q;
  logic               update_phase;

  assign update_phase = (phase == UPDATE_W) || (phase == UPDATE_R_LOW) || (phase == UPDATE_R_HIGH) || (phase == UPDATE_D);

  always_ff @(posedge clk) begin
    if (stage_valid[PRODUCT_STAGE] && update_phase) begin
      step_wide_i <= shift_wide(product_i, update_shift);
      step_wide_q <= shift_wide(product_q, update_shift);
    end
  end

  // Carry the add or subtract choice with the step, since the phase decode is too slow
  // for the update adder. A phase never changes with a step in the pipeline.
  logic               subtract;
  logic               step_subtract;

  assign subtract = (phase == UPDATE_R_LOW) || (phase == UPDATE_R_HIGH);

  always_ff @(posedge clk) begin
    if (stage_valid[STEP_STAGE] && update_phase) begin
      step_i <= saturate32(step_wide_i);
      step_q <= saturate32(step_wide_q);
      step_subtract <= subtract;
    end
  end

  // add the step to the base vector, or subtract it from r
  logic [31:0]        updated_i;
  logic [31:0]        updated_q;
  logic [1:0]         update_vector;
  logic signed [33:0] update_sum_i;
  logic signed [33:0] update_sum_q;

  always_ff @(posedge clk) begin
    if (stage_valid[UPDATE_STAGE] && update_phase) begin
      if (step_subtract) begin
        update_sum_i <= 34'($signed(vector_hold[31:0])) - 34'($signed(step_i));
        update_sum_q <= 34'($signed(vector_hold[63:32])) - 34'($signed(step_q));
      end else begin
        update_sum_i <= 34'($signed(vector_hold[31:0])) + 34'($signed(step_i));
        update_sum_q <= 34'($signed(vector_hold[63:32])) + 34'($signed(step_q));
      end
    end
  end

  assign updated_i = saturate32(69'(update_sum_i));
  assign updated_q = saturate32(69'(update_sum_q));

  always_comb begin
    if (phase == UPDATE_W) begin
      update_vector = VECTOR_W;
    end else if (phase == UPDATE_D) begin
      update_vector = VECTOR_D;
    end else begin
      update_vector = VECTOR_R;
    end
  end

  // capture inner products
  logic signed [41:0] inner_result;
  logic signed [41:0] rr_current;
  logic signed [41:0] rr_new;
  logic signed [41:0] dq;

  assign inner_result = $signed(sum_i[41:0]);

  always_ff @(posedge clk) begin
    if (stage_valid[SUM_STAGE] && stage_final[SUM_STAGE]) begin
      if (phase == START_NORM) begin
        rr_current <= inner_result;
      end else if (phase == INNER_DQ) begin
        dq <= inner_result;
      end else if (phase == INNER_RR) begin
        rr_new <= inner_result;
      end
    end else if (advance && phase == DIVIDE_B) begin
      rr_current <= rr_new;
    end
  end

  // add the lane sums of a row
  logic signed [42:0] row_sum_i;
  logic signed [42:0] row_sum_q;
  logic [3:0]         finish_row;
  logic signed [42:0] row_total_i;
  logic signed [42:0] row_total_q;

  always_comb begin
    row_total_i = '0;
    row_total_q = '0;
    for (int c = 0; c < CELLS; c++) begin
      row_total_i = row_total_i + 43'($signed(sum_i[42*c +: 42]));
      row_total_q = row_total_q + 43'($signed(sum_q[42*c +: 42]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
      finish_shift_valid <= 1'b0;
      finish_value_valid <= 1'b0;
    end else begin
      finish_valid <= stage_valid[SUM_STAGE] && stage_row_end[SUM_STAGE];
      finish_shift_valid <= finish_valid;
      finish_value_valid <= finish_shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[SUM_STAGE] && stage_row_end[SUM_STAGE]) begin
      row_sum_i <= row_total_i;
      row_sum_q <= row_total_q;
      finish_row <= stage_entry[SUM_STAGE];
    end
  end

  logic signed [42:0] row_shifted_i;
  logic signed [42:0] row_shifted_q;
  logic [4:0]         row_shift;
  logic [3:0]         finish_shift_row;

  assign row_shift = (phase == START_ROWS) ? 5'd10 : 5'd17 - 5'(exponent_cache);

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      row_shifted_i <= row_sum_i >>> row_shift;
      row_shifted_q <= row_sum_q >>> row_shift;
      finish_shift_row <= finish_row;
    end
  end

  logic signed [44:0] row_value_i;
  logic signed [44:0] row_value_q;
  logic [3:0]         finish_value_row;

  always_ff @(posedge clk) begin
    if (finish_shift_valid) begin
      if (phase == START_ROWS) begin
        row_value_i <= (45'(p_scaled_i) <<< 7) - 45'(row_shifted_i);
        row_value_q <= (45'(p_scaled_q) <<< 7) - 45'(row_shifted_q);
      end else begin
        row_value_i <= 45'(row_shifted_i);
        row_value_q <= 45'(row_shifted_q);
      end
      finish_value_row <= finish_shift_row;
    end
  end

  // write the CG vector SRAM from one register
  logic       write_track;
  logic [3:0] copy_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      copy_pending <= 1'b0;
    end else begin
      write_valid <= (issue_valid && phase == DIAGONAL) || (stage_valid[STAGES] && update_phase) || finish_value_valid
                  || copy_pending;
      copy_pending <= finish_value_valid && (phase == START_ROWS);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && phase == DIAGONAL) begin
      vector_write_address <= {VECTOR_W, slot};
      vector_write_data[31:0] <= 32'(cache_i[slot]) <<< 7;
      vector_write_data[63:32] <= 32'(cache_q[slot]) <<< 7;
      write_track <= 1'b0;
    end else if (stage_valid[STAGES] && update_phase) begin
      vector_write_address <= {update_vector, stage_entry[STAGES]};
      vector_write_data <= {updated_q, updated_i};
      write_track <= (phase != UPDATE_W);
    end else if (finish_value_valid) begin
      vector_write_address <= {(phase == START_ROWS) ? VECTOR_R : VECTOR_Q, finish_value_row};
      vector_write_data <= {saturate32(69'(row_value_q)), saturate32(69'(row_value_i))};
      write_track <= 1'b1;
      copy_entry <= finish_value_row;
    end else if (copy_pending) begin
      vector_write_address <= {VECTOR_D, copy_entry};
      write_track <= 1'b0;
    end
  end

  assign vector_write_enable = write_valid;

  // track the exponent of the vector being written
  logic clear_written;

  assign clear_written = advance && ((follow == START_ROWS) || (follow == MATVEC) || (follow == UPDATE_R_LOW) || (follow == UPDATE_D));

  always_ff @(posedge clk) begin
    if (clear_written) begin
      written_or <= '0;
    end else if (write_valid && write_track) begin
      written_or <= written_or | fold(vector_write_data[31:0]) | fold(vector_write_data[63:32]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      exponent_r <= '0;
      exponent_d <= '0;
      exponent_q <= '0;
      exponent_cache <= '0;
      exponent_normal <= '0;
    end else if (advance) begin
      case (phase)
        DIAGONAL: exponent_normal <= view_exponent(diagonal_or);
        START_ROWS: begin
          exponent_r <= view_exponent(written_or);
          exponent_d <= view_exponent(written_or);
        end
        START_NORM: exponent_cache <= exponent_r;
        MATVEC: exponent_q <= view_exponent(written_or);
        UPDATE_R_HIGH: exponent_r <= view_exponent(written_or);
        UPDATE_D: exponent_d <= view_exponent(written_or);
        RELOAD: exponent_cache <= exponent_d;
        default: exponent_cache <= exponent_cache;
      endcase
    end
  end

  // keep the residual norm exponent
  always_ff @(posedge clk) begin
    if (reset) begin
      twice_r <= '0;
    end else if (advance && phase == START_NORM) begin
      twice_r <= twice_r_new;
    end else if (advance && phase == DIVIDE_B) begin
      twice_r <= twice_r_new;
    end
  end

  // request divisions
  always_ff @(posedge clk) begin
    if (reset) begin
      div_req <= 1'b0;
      division_waiting <= 1'b0;
    end else begin
      div_req <= 1'b0;
      if (advance && !finish && (follow == DIVIDE_A || follow == DIVIDE_B)) begin
        div_req <= 1'b1;
        division_waiting <= 1'b1;
      end else if (div_ack) begin
        division_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !finish && follow == DIVIDE_A) begin
      div_num <= 48'(rr_current);
      div_den <= 48'(dq);
    end else if (advance && !finish && follow == DIVIDE_B) begin
      div_num <= 48'(rr_new);
      div_den <= 48'(rr_current);
    end
  end

  assign division_pending = division_waiting;

  // write the result set from the new w
  assign result_start = stage_valid[STAGES] && (phase == UPDATE_W) && (stage_entry[STAGES] == 4'd0);
  assign result_write = write_valid && (phase == UPDATE_W);
  assign result_entry = vector_write_address[3:0];
  assign result_value_i = saturate18(33'($signed(vector_write_data[31:0]) >>> 7));
  assign result_value_q = saturate18(33'($signed(vector_write_data[63:32]) >>> 7));
  assign iterate_done = result_write && (result_entry == 4'd11) && !stop;

endmodule
