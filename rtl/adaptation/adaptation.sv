// Correlator and CG solver

module adaptation (
  input  logic           clk,
  input  logic           reset,
  input  logic           adapt_enable,
  input  logic [3:0]     iterations,
  input  logic [2:0]     block_code,
  input  logic [16:0]    diag_load,
  input  logic           sample_valid,
  input  logic [215:0]   basis_i,
  input  logic [215:0]   basis_q,
  input  logic [15:0]    rx_i,
  input  logic [15:0]    rx_q,
  output logic           block_end,
  input  logic           swap_point,
  input  logic [215:0]   active_i,
  input  logic [215:0]   active_q,
  output logic [215:0]   result_i,
  output logic [215:0]   result_q,
  output logic           handover_pending,
  input  logic           handover_taken,
  output logic           div_req,
  output logic [47:0]    div_num,
  output logic [47:0]    div_den,
  input  logic           div_ack,
  input  logic [17:0]    div_quot,
  input  logic [7:0]     div_exp,
  input  logic           div_err,
  output logic           solve_running,
  output logic           adapting,
  output logic           busy,
  output logic           discard_pulse,
  output logic           diverr_pulse,
  output logic           solve_done_pulse
);

  localparam int CELLS = pimc_pkg::MAC_CELLS;
  localparam int DECIMATION = pimc_pkg::DECIMATION;
  localparam int DECIMATION_BITS = $clog2(DECIMATION);

  // count samples into blocks
  logic [9:0]  sample_index;
  logic [10:0] block_length;
  logic [10:0] next_length;
  logic        counted;
  logic        closing;
  logic        taken;
  logic        fresh;

  assign next_length = (block_code >= 3'd5) ? 11'd1024 : (11'd64 << block_code);
  assign counted = sample_valid && adapt_enable;
  assign closing = counted && ({1'b0, sample_index} == block_length - 11'd1);
  assign taken = counted && (sample_index[DECIMATION_BITS-1:0] == '0);

  // Follow CTRL.block until the first sample of block 0, because the write that sets
  // CTRL.adapt may change the block length in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_index <= '0;
      block_length <= 11'd1024;
      block_end <= 1'b0;
      fresh <= 1'b1;
    end else begin
      block_end <= closing;
      if (!adapt_enable) begin
        fresh <= 1'b1;
      end else if (counted) begin
        fresh <= 1'b0;
      end
      if (!adapt_enable || closing) begin
        sample_index <= '0;
        block_length <= next_length;
      end else begin
        if (fresh) begin
          block_length <= next_length;
        end
        if (counted) begin
          sample_index <= sample_index + 10'd1;
        end
      end
    end
  end

  // swap banks or discard at a boundary
  logic cg_running;
  logic solve_skipped;
  logic accumulate_bank;
  logic solve_bank;
  logic start_armed;
  logic cg_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_bank <= 1'b0;
      solve_bank <= 1'b1;
      start_armed <= 1'b0;
      cg_start <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      discard_pulse <= solve_skipped;
      cg_start <= start_armed && swap_point && adapt_enable;

      if (closing && (cg_running || start_armed || cg_start)) begin
        discard_pulse <= 1'b1;
      end else if (closing) begin
        accumulate_bank <= !accumulate_bank;
        solve_bank <= accumulate_bank;
        start_armed <= 1'b1;
      end else if (swap_point || !adapt_enable) begin
        start_armed <= 1'b0;
      end
    end
  end

  // instantiate the accumulator banks and the CG vector SRAM
  logic [3:0]   acc_read_enable;
  logic [23:0]  acc_read_address;
  logic [255:0] acc_read_data;
  logic [3:0]   acc_write_enable;
  logic [23:0]  acc_write_address;
  logic [255:0] acc_write_data;
  logic         vector_read_enable;
  logic [5:0]   vector_read_address;
  logic [63:0]  vector_read_data;
  logic         vector_write_enable;
  logic [5:0]   vector_write_address;
  logic [63:0]  vector_write_data;

  sram_64x64 u_acc_b0_l0 (
    .clk           (clk),
    .read_enable   (acc_read_enable[0]),
    .read_address  (acc_read_address[5:0]),
    .read_data     (acc_read_data[63:0]),
    .write_enable  (acc_write_enable[0]),
    .write_address (acc_write_address[5:0]),
    .write_data    (acc_write_data[63:0])
  );

  sram_64x64 u_acc_b0_l1 (
    .clk           (clk),
    .read_enable   (acc_read_enable[1]),
    .read_address  (acc_read_address[11:6]),
    .read_data     (acc_read_data[127:64]),
    .write_enable  (acc_write_enable[1]),
    .write_address (acc_write_address[11:6]),
    .write_data    (acc_write_data[127:64])
  );

  sram_64x64 u_acc_b1_l0 (
    .clk           (clk),
    .read_enable   (acc_read_enable[2]),
    .read_address  (acc_read_address[17:12]),
    .read_data     (acc_read_data[191:128]),
    .write_enable  (acc_write_enable[2]),
    .write_address (acc_write_address[17:12]),
    .write_data    (acc_write_data[191:128])
  );

  sram_64x64 u_acc_b1_l1 (
    .clk           (clk),
    .read_enable   (acc_read_enable[3]),
    .read_address  (acc_read_address[23:18]),
    .read_data     (acc_read_data[255:192]),
    .write_enable  (acc_write_enable[3]),
    .write_address (acc_write_address[23:18]),
    .write_data    (acc_write_data[255:192])
  );

  sram_64x64 u_cg_vectors (
    .clk           (clk),
    .read_enable   (vector_read_enable),
    .read_address  (vector_read_address),
    .read_data     (vector_read_data),
    .write_enable  (vector_write_enable),
    .write_address (vector_write_address),
    .write_data    (vector_write_data)
  );

  // connect the array and the solver
  logic [1:0]              bank_busy;
  logic [1:0]              bank_unsound;
  logic                    correlation_busy;
  logic                    step_request;
  logic                    step_busy;
  logic                    step_last;
  logic                    step_grant;
  logic [CELLS-1:0]        cg_load;
  logic [CELLS-1:0]        cg_conjugate;
  logic [CELLS-1:0]        cg_accumulate;
  logic [CELLS-1:0]        cg_first;
  logic [18*CELLS-1:0]     cg_a_i;
  logic [18*CELLS-1:0]     cg_a_q;
  logic [18*CELLS-1:0]     cg_b_i;
  logic [18*CELLS-1:0]     cg_b_q;
  logic signed [36:0]      product_i;
  logic signed [36:0]      product_q;
  logic [42*CELLS-1:0]     sum_i;
  logic [42*CELLS-1:0]     sum_q;
  logic [1:0]              solve_read_enable;
  logic [11:0]             solve_read_address;
  logic [127:0]            solve_read_data;
  logic                    division_pending;
  logic                    result_start;
  logic                    result_write;
  logic [3:0]              result_entry;
  logic [17:0]             result_value_i;
  logic [17:0]             result_value_q;
  logic                    iterate_done;

  mac_array u_mac_array (
    .clk                (clk),
    .reset              (reset),
    .take_sample        (taken),
    .take_bank          (accumulate_bank),
    .take_first         (sample_index == '0),
    .take_fresh         (fresh),
    .basis_i            (basis_i),
    .basis_q            (basis_q),
    .rx_i               (rx_i),
    .rx_q               (rx_q),
    .bank_busy          (bank_busy),
    .bank_unsound       (bank_unsound),
    .correlation_busy   (correlation_busy),
    .step_request       (step_request),
    .step_busy          (step_busy),
    .step_last          (step_last),
    .step_grant         (step_grant),
    .cg_load            (cg_load),
    .cg_conjugate       (cg_conjugate),
    .cg_accumulate      (cg_accumulate),
    .cg_first           (cg_first),
    .cg_a_i             (cg_a_i),
    .cg_a_q             (cg_a_q),
    .cg_b_i             (cg_b_i),
    .cg_b_q             (cg_b_q),
    .product_i          (product_i),
    .product_q          (product_q),
    .sum_i              (sum_i),
    .sum_q              (sum_q),
    .solve_bank         (solve_bank),
    .solve_read_enable  (solve_read_enable),
    .solve_read_address (solve_read_address),
    .solve_read_data    (solve_read_data),
    .sram_read_enable   (acc_read_enable),
    .sram_read_address  (acc_read_address),
    .sram_read_data     (acc_read_data),
    .sram_write_enable  (acc_write_enable),
    .sram_write_address (acc_write_address),
    .sram_write_data    (acc_write_data)
  );

  cg_engine u_cg_engine (
    .clk                  (clk),
    .reset                (reset),
    .start                (cg_start),
    .stop                 (!adapt_enable),
    .iterations           (iterations),
    .diag_load            (diag_load),
    .active_i             (active_i),
    .active_q             (active_q),
    .bank_ready           (!bank_busy[solve_bank]),
    .bank_unsound         (bank_unsound[solve_bank]),
    .running              (cg_running),
    .division_pending     (division_pending),
    .result_start         (result_start),
    .result_write         (result_write),
    .result_entry         (result_entry),
    .result_value_i       (result_value_i),
    .result_value_q       (result_value_q),
    .iterate_done         (iterate_done),
    .solve_done_pulse     (solve_done_pulse),
    .diverr_pulse         (diverr_pulse),
    .skip_pulse           (solve_skipped),
    .step_request         (step_request),
    .step_busy            (step_busy),
    .step_last            (step_last),
    .step_grant           (step_grant),
    .cg_load              (cg_load),
    .cg_conjugate         (cg_conjugate),
    .cg_accumulate        (cg_accumulate),
    .cg_first             (cg_first),
    .cg_a_i               (cg_a_i),
    .cg_a_q               (cg_a_q),
    .cg_b_i               (cg_b_i),
    .cg_b_q               (cg_b_q),
    .product_i            (product_i),
    .product_q            (product_q),
    .sum_i                (sum_i),
    .sum_q                (sum_q),
    .solve_read_enable    (solve_read_enable),
    .solve_read_address   (solve_read_address),
    .solve_read_data      (solve_read_data),
    .vector_read_enable   (vector_read_enable),
    .vector_read_address  (vector_read_address),
    .vector_read_data     (vector_read_data),
    .vector_write_enable  (vector_write_enable),
    .vector_write_address (vector_write_address),
    .vector_write_data    (vector_write_data),
    .div_req              (div_req),
    .div_num              (div_num),
    .div_den              (div_den),
    .div_ack              (div_ack),
    .div_quot             (div_quot),
    .div_exp              (div_exp),
    .div_err              (div_err)
  );

  // write the result set
  always_ff @(posedge clk) begin
    for (int e = 0; e < 12; e++) begin
      if (result_write && result_entry == 4'(e)) begin
        result_i[18*e +: 18] <= result_value_i;
        result_q[18*e +: 18] <= result_value_q;
      end
    end
  end

  // Clear the pending flag one cycle before the first result word lands, so it
  // stays low for all 12 write cycles. Gate it with the adapt bit so that it
  // drops in the same cycle as adaptation stops.
  logic iterate_pending;

  always_ff @(posedge clk) begin
    if (reset || !adapt_enable) begin
      iterate_pending <= 1'b0;
    end else if (iterate_done) begin
      iterate_pending <= 1'b1;
    end else if (result_start) begin
      iterate_pending <= 1'b0;
    end else if (handover_taken) begin
      iterate_pending <= 1'b0;
    end
  end

  assign handover_pending = iterate_pending && adapt_enable;

  // report status
  assign solve_running = cg_running;
  assign adapting = adapt_enable || cg_running;
  assign busy = adapting || division_pending || correlation_busy || start_armed;

endmodule
