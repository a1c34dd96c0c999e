// Correlator and solver MAC array

module mac_array (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 take_sample,
  input  logic                                 take_bank,
  input  logic                                 take_first,
  input  logic                                 take_fresh,
  input  logic [215:0]                         basis_i,
  input  logic [215:0]                         basis_q,
  input  logic [15:0]                          rx_i,
  input  logic [15:0]                          rx_q,
  output logic [1:0]                           bank_busy,
  output logic [1:0]                           bank_unsound,
  output logic                                 correlation_busy,
  input  logic                                 step_request,
  input  logic                                 step_busy,
  input  logic                                 step_last,
  output logic                                 step_grant,
  input  logic [pimc_pkg::MAC_CELLS-1:0]       cg_load,
  input  logic [pimc_pkg::MAC_CELLS-1:0]       cg_conjugate,
  input  logic [pimc_pkg::MAC_CELLS-1:0]       cg_accumulate,
  input  logic [pimc_pkg::MAC_CELLS-1:0]       cg_first,
  input  logic [18*pimc_pkg::MAC_CELLS-1:0]    cg_a_i,
  input  logic [18*pimc_pkg::MAC_CELLS-1:0]    cg_a_q,
  input  logic [18*pimc_pkg::MAC_CELLS-1:0]    cg_b_i,
  input  logic [18*pimc_pkg::MAC_CELLS-1:0]    cg_b_q,
  output logic signed [36:0]                   product_i,
  output logic signed [36:0]                   product_q,
  output logic [42*pimc_pkg::MAC_CELLS-1:0]    sum_i,
  output logic [42*pimc_pkg::MAC_CELLS-1:0]    sum_q,
  input  logic                                 solve_bank,
  input  logic [1:0]                           solve_read_enable,
  input  logic [11:0]                          solve_read_address,
  output logic [127:0]                         solve_read_data,
  output logic [3:0]                           sram_read_enable,
  output logic [23:0]                          sram_read_address,
  input  logic [255:0]                         sram_read_data,
  output logic [3:0]                           sram_write_enable,
  output logic [23:0]                          sram_write_address,
  output logic [255:0]                         sram_write_data
);

  localparam int CELLS = pimc_pkg::MAC_CELLS;
  localparam int UPDATE_SLOTS = 45 * (3 - CELLS);
  localparam int DECODE_STAGE = 4;
  localparam int LOAD_STAGE = 5;
  localparam int READ_STAGE = 7;
  localparam int WORD_STAGE = 8;
  localparam int STAGES = 10;

  // hold the taken sample
  logic [215:0] snapshot_i;
  logic [215:0] snapshot_q;
  logic [15:0]  snapshot_y_i;
  logic [15:0]  snapshot_y_q;

  always_ff @(posedge clk) begin
    if (take_sample) begin
      snapshot_i <= basis_i;
      snapshot_q <= basis_q;
      snapshot_y_i <= rx_i;
      snapshot_y_q <= rx_q;
    end
  end

  // Give correlation updates priority over CG steps. A step of at most 12
  // slots delays an update so little that the snapshot still holds when the
  // next taken sample arrives 68 cycles later.
  logic       update_pending;
  logic       update_active;
  logic [6:0] update_count;
  logic       update_bank;
  logic       update_first;
  logic       update_last;
  logic       array_free;
  logic       update_start;

  assign update_last = update_active && (update_count == 7'(UPDATE_SLOTS - 1));
  assign array_free = (!update_active || update_last) && (!step_busy || step_last);
  assign update_start = update_pending && array_free;
  assign step_grant = step_request && !update_pending && array_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_pending <= 1'b0;
      update_active <= 1'b0;
      update_count <= '0;
    end else begin
      if (take_sample) begin
        update_pending <= 1'b1;
      end else if (update_start) begin
        update_pending <= 1'b0;
      end

      if (update_start) begin
        update_active <= 1'b1;
        update_count <= '0;
      end else if (update_last) begin
        update_active <= 1'b0;
      end else if (update_active) begin
        update_count <= update_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      update_bank <= take_bank;
      update_first <= take_first;
    end
  end

  // Carry slot tags down the pipeline. Correlation slots reach the cells five
  // cycles after issue, as CG slots do, so the two streams never collide.
  logic [STAGES:1] tag_valid;
  logic [STAGES:1] tag_lane;
  logic [STAGES:1] tag_bank;
  logic [STAGES:1] tag_first;
  logic [5:0]      tag_address [1:STAGES];
  logic            issue_lane;
  logic [5:0]      issue_address;

  always_comb begin
    if (CELLS == 1 && update_count >= 7'd45) begin
      issue_lane = 1'b1;
      issue_address = 6'(update_count - 7'd45);
    end else begin
      issue_lane = 1'b0;
      issue_address = update_count[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-1:1], update_active};
    end
  end

  always_ff @(posedge clk) begin
    if (update_active) begin
      tag_lane[1] <= issue_lane;
      tag_bank[1] <= update_bank;
      tag_first[1] <= update_first;
      tag_address[1] <= issue_address;
    end
    for (int k = 2; k <= STAGES; k++) begin
      if (tag_valid[k-1]) begin
        tag_lane[k] <= tag_lane[k-1];
        tag_bank[k] <= tag_bank[k-1];
        tag_first[k] <= tag_first[k-1];
        tag_address[k] <= tag_address[k-1];
      end
    end
  end

  // flag banks with writes in flight
  logic [1:0] stage_bank_busy;

  always_comb begin
    stage_bank_busy = '0;
    for (int k = 1; k <= STAGES; k++) begin
      if (tag_valid[k]) begin
        stage_bank_busy[tag_bank[k]] = 1'b1;
      end
    end
  end

  assign bank_busy[0] = stage_bank_busy[0] || ((update_pending || update_active) && !update_bank);
  assign bank_busy[1] = stage_bank_busy[1] || ((update_pending || update_active) && update_bank);
  assign correlation_busy = update_pending || update_active || (|tag_valid);

  // Set the block shift (the block exponent less its minimum) at the first taken sample of
  // a block. By then the previous update has left the pipeline, because taken samples are at
  // least 68 cycles apart and an update with its wait for a CG step takes at most 67, so the
  // peak is complete.
  localparam int SHIFT_MAX = pimc_pkg::EXPONENT_MAX - pimc_pkg::EXPONENT_MIN;
  localparam int EXPONENT_TARGET = pimc_pkg::EXPONENT_TARGET;

  logic [3:0]  block_shift;
  logic [30:0] block_peak;
  logic        block_overflow;
  logic [30:0] write_peak;
  logic [1:0]  bank_saturated;
  logic [1:0]  write_overflow;

  function automatic logic [3:0] next_shift(input logic [3:0] shift, input logic [30:0] peak);
    logic signed [6:0] level;
    level = -7'sd1;
    for (int b = 0; b <= 30; b++) begin
      if (peak[b]) begin
        level = 7'(b);
      end
    end
    level = level + 7'(shift) - 7'(EXPONENT_TARGET);
    if (level < 0) begin
      next_shift = '0;
    end else if (level > 7'(SHIFT_MAX)) begin
      next_shift = 4'(SHIFT_MAX);
    end else begin
      next_shift = level[3:0];
    end
  endfunction

  // A block is unsound when a sum saturated, or when it is summed above the lowest exponent
  // (its shift is not zero) and no word that it wrote reaches bit
  // EXPONENT_TARGET - EXPONENT_SLACK: its exponent then lies more than EXPONENT_SLACK above
  // what its own level needs, counted without the clamp at the lowest exponent.
  localparam int EXPONENT_SLACK = pimc_pkg::EXPONENT_SLACK;
  localparam int LOW_BIT = EXPONENT_TARGET - EXPONENT_SLACK;

  logic [3:0] shift_next;
  logic [1:0] bank_low;
  logic       write_high;

  always_comb begin
    if (take_fresh) begin
      shift_next = '0;
    end else if (block_overflow) begin
      shift_next = 4'(SHIFT_MAX);
    end else begin
      shift_next = next_shift(block_shift, block_peak);
    end
  end

  assign write_high = |write_peak[30:LOW_BIT];

  always_ff @(posedge clk) begin
    if (reset) begin
      block_shift <= '0;
      block_peak <= '0;
      block_overflow <= 1'b0;
      bank_saturated <= '0;
      bank_low <= '0;
    end else if (take_sample && take_first) begin
      block_shift <= shift_next;
      block_peak <= '0;
      block_overflow <= 1'b0;
      bank_saturated[take_bank] <= 1'b0;
      bank_low[take_bank] <= (shift_next != '0);
    end else begin
      block_peak <= block_peak | write_peak;
      block_overflow <= block_overflow || (|write_overflow);
      for (int b = 0; b < 2; b++) begin
        if (write_overflow[b]) begin
          bank_saturated[b] <= 1'b1;
        end
        if (write_high && (tag_bank[STAGES] == 1'(b))) begin
          bank_low[b] <= 1'b0;
        end
      end
    end
  end

  assign bank_unsound = bank_saturated | bank_low;

  // map an accumulator word to its R or p entry
  function automatic logic [8:0] decode_entry(input logic lane, input logic [5:0] address);
    logic [5:0] offset;
    logic [2:0] row;
    logic [2:0] column;
    logic [5:0] row_base;
    logic [3:0] first_index;
    logic [3:0] second_index;
    logic       p_entry;
    offset = address;
    row = '0;
    column = '0;
    row_base = '0;
    first_index = '0;
    second_index = '0;
    p_entry = 1'b0;
    if (!lane) begin
      if (address >= 6'd42) begin
        p_entry = 1'b1;
        first_index = 4'(address - 6'd42);
      end else begin
        if (address >= 6'd21) begin
          offset = address - 6'd21;
        end
        row = 3'(offset >= 6'd6) + 3'(offset >= 6'd11) + 3'(offset >= 6'd15) + 3'(offset >= 6'd18) + 3'(offset >= 6'd20);
        case (row)
          3'd0: row_base = 6'd0;
          3'd1: row_base = 6'd6;
          3'd2: row_base = 6'd11;
          3'd3: row_base = 6'd15;
          3'd4: row_base = 6'd18;
          default: row_base = 6'd20;
        endcase
        column = 3'(offset - row_base) + row;
        first_index = {row, address >= 6'd21};
        second_index = {column, address >= 6'd21};
      end
    end else begin
      if (address >= 6'd36) begin
        p_entry = 1'b1;
        first_index = 4'(address - 6'd33);
      end else begin
        row = 3'(address >= 6'd6) + 3'(address >= 6'd12) + 3'(address >= 6'd18) + 3'(address >= 6'd24) + 3'(address >= 6'd30);
        column = 3'(address - 6'(row) * 6'd6);
        if (row <= column) begin
          first_index = {row, 1'b0};
          second_index = {column, 1'b1};
        end else begin
          first_index = {column, 1'b1};
          second_index = {row, 1'b0};
        end
      end
    end
    decode_entry = {p_entry, first_index, second_index};
  endfunction

  // build the cells
  logic [63:0] read_hold [0:3];
  logic [3:0]  read_issued;
  logic [3:0]  cell_write_enable;
  logic [63:0] cell_write_data [0:1];
  logic [30:0] cell_fold [0:1];
  logic [1:0]  cell_overflow;
  logic signed [36:0] cell_product_i [0:CELLS-1];
  logic signed [36:0] cell_product_q [0:CELLS-1];

  assign product_i = cell_product_i[0];
  assign product_q = cell_product_q[0];

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    logic               lane;
    logic [8:0]         entry;
    logic               entry_p;
    logic [3:0]         entry_first;
    logic [3:0]         entry_second;
    logic signed [17:0] x_a_i;
    logic signed [17:0] x_a_q;
    logic signed [17:0] x_b_i;
    logic signed [17:0] x_b_q;
    logic               load;
    logic signed [17:0] a_i;
    logic signed [17:0] a_q;
    logic signed [17:0] b_i;
    logic signed [17:0] b_q;
    logic               conjugate;
    logic               correlate;
    logic               accumulate;
    logic               first;
    logic               cell_write;
    logic               cell_saturated;
    logic [63:0]        cell_data;
    logic signed [41:0] cell_sum_i;
    logic signed [41:0] cell_sum_q;
    logic [1:0]         read_select;
    logic               write_lane;
    logic [1:0]         write_select;

    // decode the entry one stage ahead of the operand select
    always_ff @(posedge clk) begin
      if (tag_valid[DECODE_STAGE]) begin
        entry <= decode_entry((CELLS == 2) ? 1'(c) : tag_lane[DECODE_STAGE], tag_address[DECODE_STAGE]);
      end
    end

    assign entry_p = entry[8];
    assign entry_first = entry[7:4];
    assign entry_second = entry[3:0];

    // select correlation operands from the snapshot
    assign x_a_i = snapshot_i[18*entry_first +: 18];
    assign x_a_q = snapshot_q[18*entry_first +: 18];

    always_comb begin
      if (entry_p) begin
        x_b_i = 18'(signed'(snapshot_y_i));
        x_b_q = 18'(signed'(snapshot_y_q));
      end else begin
        x_b_i = snapshot_i[18*entry_second +: 18];
        x_b_q = snapshot_q[18*entry_second +: 18];
      end
    end

    always_comb begin
      if (tag_valid[LOAD_STAGE]) begin
        load = 1'b1;
        a_i = x_a_i;
        a_q = x_a_q;
        b_i = x_b_i;
        b_q = x_b_q;
        conjugate = 1'b1;
        correlate = 1'b1;
        accumulate = 1'b0;
        first = tag_first[LOAD_STAGE];
      end else begin
        load = cg_load[c];
        a_i = cg_a_i[18*c +: 18];
        a_q = cg_a_q[18*c +: 18];
        b_i = cg_b_i[18*c +: 18];
        b_q = cg_b_q[18*c +: 18];
        conjugate = cg_conjugate[c];
        correlate = 1'b0;
        accumulate = cg_accumulate[c];
        first = cg_first[c];
      end
    end

    // The word of a stage 7 read leaves the SRAM at stage 8, and the cell
    // registers it beside its product.
    assign lane = (CELLS == 2) ? 1'(c) : tag_lane[WORD_STAGE];
    assign read_select = {tag_bank[WORD_STAGE], lane};
    assign write_lane = (CELLS == 2) ? 1'(c) : tag_lane[STAGES];
    assign write_select = {tag_bank[STAGES], write_lane};

    mac_cell u_mac_cell (
      .clk          (clk),
      .reset        (reset),
      .load         (load),
      .a_i          (a_i),
      .a_q          (a_q),
      .b_i          (b_i),
      .b_q          (b_q),
      .conjugate    (conjugate),
      .correlate    (correlate),
      .accumulate   (accumulate),
      .first        (first),
      .p_entry      (entry_p),
      .block_shift  (block_shift),
      .read_data    (sram_read_data[64*read_select +: 64]),
      .product_i    (cell_product_i[c]),
      .product_q    (cell_product_q[c]),
      .write_enable (cell_write),
      .write_saturated (cell_saturated),
      .write_data   (cell_data),
      .sum_i        (cell_sum_i),
      .sum_q        (cell_sum_q)
    );

    assign sum_i[42*c +: 42] = cell_sum_i;
    assign sum_q[42*c +: 42] = cell_sum_q;
    assign cell_write_data[c] = cell_data;

    // fold each written word onto its magnitude bits
    assign cell_fold[c] = cell_write ? ((cell_data[30:0] ^ {31{cell_data[31]}})
                                        | (cell_data[62:32] ^ {31{cell_data[63]}})) : '0;
    assign cell_overflow[c] = cell_write && cell_saturated;

    // route the sum to the lane SRAM of the update's bank
    for (genvar s = 0; s < 4; s++) begin : g_route
      if (CELLS == 2) begin : g_fixed
        if (s % 2 == c) begin : g_own
          assign cell_write_enable[s] = cell_write && (write_select == 2'(s));
        end
      end else begin : g_shared
        assign cell_write_enable[s] = cell_write && (write_select == 2'(s));
      end
    end

  end

  if (CELLS == 1) begin : g_single
    assign cell_write_data[1] = '0;
    assign cell_fold[1] = '0;
    assign cell_overflow[1] = 1'b0;
  end

  // collect the peak and the overflows of the words written this cycle
  assign write_peak = cell_fold[0] | cell_fold[1];
  assign write_overflow[1] = (|cell_overflow) && tag_bank[STAGES];
  assign write_overflow[0] = (|cell_overflow) && !tag_bank[STAGES];

  // drive the accumulator SRAMs, index 2 * bank + lane
  logic       read_stage_valid;
  logic       read_stage_lane;
  logic       read_stage_bank;
  logic [5:0] read_stage_address;

  assign read_stage_valid = tag_valid[READ_STAGE] && !tag_first[READ_STAGE];
  assign read_stage_lane = tag_lane[READ_STAGE];
  assign read_stage_bank = tag_bank[READ_STAGE];
  assign read_stage_address = tag_address[READ_STAGE];

  for (genvar s = 0; s < 4; s++) begin : g_sram
    logic bank;
    logic lane;
    logic update_read;
    logic solve_read;

    assign bank = 1'(s / 2);
    assign lane = 1'(s % 2);
    assign update_read = read_stage_valid && (read_stage_bank == bank) && ((CELLS == 2) || (read_stage_lane == lane));
    assign solve_read = solve_read_enable[lane] && (solve_bank == bank);

    assign sram_read_enable[s] = update_read || solve_read;
    assign sram_read_address[6*s +: 6] = update_read ? read_stage_address : solve_read_address[6*lane +: 6];
    assign sram_write_enable[s] = cell_write_enable[s];
    assign sram_write_address[6*s +: 6] = tag_address[STAGES];
    assign sram_write_data[64*s +: 64] = (CELLS == 2) ? cell_write_data[lane] : cell_write_data[0];

    // hold read data for the solver
    always_ff @(posedge clk) begin
      if (reset) begin
        read_issued[s] <= 1'b0;
      end else begin
        read_issued[s] <= sram_read_enable[s];
      end
    end

    always_ff @(posedge clk) begin
      if (read_issued[s]) begin
        read_hold[s] <= sram_read_data[64*s +: 64];
      end
    end
  end

  assign solve_read_data[63:0] = read_hold[{solve_bank, 1'b0}];
  assign solve_read_data[127:64] = read_hold[{solve_bank, 1'b1}];

endmodule
