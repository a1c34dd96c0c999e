// PIM canceller branch partition

module pimc_branch (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] tx_own_i,
  input  logic [15:0] tx_own_q,
  input  logic        tx_own_valid,
  input  logic [15:0] tx_partner_i,
  input  logic [15:0] tx_partner_q,
  input  logic        tx_partner_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        rx_valid,
  output logic [15:0] cancel_i,
  output logic [15:0] cancel_q,
  output logic        cancel_valid,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        div_req,
  output logic [47:0] div_num,
  output logic [47:0] div_den,
  input  logic        div_ack,
  input  logic [17:0] div_quot,
  input  logic [7:0]  div_exp,
  input  logic        div_err,
  output logic        busy,
  output logic        reset_done,
  // The scan ports are joined to the chains when scan is inserted.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'b0000;

  // registered ports
  logic        reset_internal;
  logic [15:0] in_tx_own_i;
  logic [15:0] in_tx_own_q;
  logic        in_tx_own_valid;
  logic [15:0] in_tx_partner_i;
  logic [15:0] in_tx_partner_q;
  logic        in_tx_partner_valid;
  logic [15:0] in_rx_i;
  logic [15:0] in_rx_q;
  logic        in_rx_valid;
  logic        in_reg_req;
  logic        in_reg_we;
  logic [5:0]  in_reg_addr;
  logic [17:0] in_reg_wdata;
  logic        in_div_ack;
  logic [17:0] in_div_quot;
  logic [7:0]  in_div_exp;
  logic        in_div_err;

  // unit results
  logic [15:0] out_cancel_i;
  logic [15:0] out_cancel_q;
  logic        out_cancel_valid;
  logic        out_reg_ack;
  logic [31:0] out_reg_rdata;
  logic        out_div_req;
  logic [47:0] out_div_num;
  logic [47:0] out_div_den;

  // activity
  logic basis_busy;
  logic fir_busy;
  logic canceller_busy;
  logic registers_busy;
  logic adaptation_busy;
  logic work_busy;

  // basis
  logic         sample_early;
  logic         early_pulse;
  logic         mismatch_pulse;
  logic         kernel_start;
  logic         kernel_restart;
  logic         sample_valid;
  logic [215:0] basis_i;
  logic [215:0] basis_q;
  logic [15:0]  basis_rx_i;
  logic [15:0]  basis_rx_q;

  // estimate
  logic [23:0]  estimate_i;
  logic [23:0]  estimate_q;

  // coefficient sets and swap
  logic [215:0] staging_i;
  logic [215:0] staging_q;
  logic [215:0] active_i;
  logic [215:0] active_q;
  logic [215:0] result_i;
  logic [215:0] result_q;
  logic         apply_request;
  logic         apply_taken;
  logic         block_end;
  logic         swap_point;
  logic         handover_pending;
  logic         handover_taken;

  // control and status
  logic         adapt_enable;
  logic [3:0]   iterations;
  logic [2:0]   block_code;
  logic [16:0]  diag_load;
  logic         solve_running;
  logic         adapting;
  logic         discard_pulse;
  logic         diverr_pulse;
  logic         solve_done_pulse;

  branch_ports u_branch_ports (
    .clk                 (clk),
    .reset               (reset),
    .tx_own_i            (tx_own_i),
    .tx_own_q            (tx_own_q),
    .tx_own_valid        (tx_own_valid),
    .tx_partner_i        (tx_partner_i),
    .tx_partner_q        (tx_partner_q),
    .tx_partner_valid    (tx_partner_valid),
    .rx_i                (rx_i),
    .rx_q                (rx_q),
    .rx_valid            (rx_valid),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .div_ack             (div_ack),
    .div_quot            (div_quot),
    .div_exp             (div_exp),
    .div_err             (div_err),
    .cancel_i            (cancel_i),
    .cancel_q            (cancel_q),
    .cancel_valid        (cancel_valid),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .div_req             (div_req),
    .div_num             (div_num),
    .div_den             (div_den),
    .busy                (busy),
    .reset_done          (reset_done),
    .reset_internal      (reset_internal),
    .in_tx_own_i         (in_tx_own_i),
    .in_tx_own_q         (in_tx_own_q),
    .in_tx_own_valid     (in_tx_own_valid),
    .in_tx_partner_i     (in_tx_partner_i),
    .in_tx_partner_q     (in_tx_partner_q),
    .in_tx_partner_valid (in_tx_partner_valid),
    .in_rx_i             (in_rx_i),
    .in_rx_q             (in_rx_q),
    .in_rx_valid         (in_rx_valid),
    .in_reg_req          (in_reg_req),
    .in_reg_we           (in_reg_we),
    .in_reg_addr         (in_reg_addr),
    .in_reg_wdata        (in_reg_wdata),
    .in_div_ack          (in_div_ack),
    .in_div_quot         (in_div_quot),
    .in_div_exp          (in_div_exp),
    .in_div_err          (in_div_err),
    .out_cancel_i        (out_cancel_i),
    .out_cancel_q        (out_cancel_q),
    .out_cancel_valid    (out_cancel_valid),
    .out_reg_ack         (out_reg_ack),
    .out_reg_rdata       (out_reg_rdata),
    .out_div_req         (out_div_req),
    .out_div_num         (out_div_num),
    .out_div_den         (out_div_den),
    .basis_busy          (basis_busy),
    .fir_busy            (fir_busy),
    .canceller_busy      (canceller_busy),
    .registers_busy      (registers_busy),
    .adaptation_busy     (adaptation_busy),
    .work_busy           (work_busy)
  );

  basis_generator u_basis_generator (
    .clk              (clk),
    .reset            (reset_internal),
    .tx_own_i         (in_tx_own_i),
    .tx_own_q         (in_tx_own_q),
    .tx_own_valid     (in_tx_own_valid),
    .tx_partner_i     (in_tx_partner_i),
    .tx_partner_q     (in_tx_partner_q),
    .tx_partner_valid (in_tx_partner_valid),
    .rx_valid         (in_rx_valid),
    .sample_early     (sample_early),
    .early_pulse      (early_pulse),
    .mismatch_pulse   (mismatch_pulse),
    .kernel_start     (kernel_start),
    .kernel_restart   (kernel_restart),
    .sample_valid     (sample_valid),
    .basis_i          (basis_i),
    .basis_q          (basis_q),
    .busy             (basis_busy)
  );

  pim_fir u_pim_fir (
    .clk              (clk),
    .reset            (reset_internal),
    .kernel_start     (kernel_start),
    .kernel_restart   (kernel_restart),
    .basis_i          (basis_i),
    .basis_q          (basis_q),
    .staging_i        (staging_i),
    .staging_q        (staging_q),
    .result_i         (result_i),
    .result_q         (result_q),
    .active_i         (active_i),
    .active_q         (active_q),
    .apply_request    (apply_request),
    .apply_taken      (apply_taken),
    .adapt_enable     (adapt_enable),
    .block_end        (block_end),
    .handover_pending (handover_pending),
    .handover_taken   (handover_taken),
    .swap_point       (swap_point),
    .estimate_i       (estimate_i),
    .estimate_q       (estimate_q),
    .busy             (fir_busy)
  );

  canceller u_canceller (
    .clk          (clk),
    .reset        (reset_internal),
    .rx_valid     (in_rx_valid),
    .rx_i         (in_rx_i),
    .rx_q         (in_rx_q),
    .sample_early (sample_early),
    .estimate_i   (estimate_i),
    .estimate_q   (estimate_q),
    .tap_i        (basis_rx_i),
    .tap_q        (basis_rx_q),
    .cancel_valid (out_cancel_valid),
    .cancel_i     (out_cancel_i),
    .cancel_q     (out_cancel_q),
    .busy         (canceller_busy)
  );

  branch_registers u_branch_registers (
    .clk              (clk),
    .reset            (reset_internal),
    .reg_req          (in_reg_req),
    .reg_we           (in_reg_we),
    .reg_addr         (in_reg_addr),
    .reg_wdata        (in_reg_wdata),
    .reply_ack        (out_reg_ack),
    .reply_data       (out_reg_rdata),
    .adapt_enable     (adapt_enable),
    .iterations       (iterations),
    .block_code       (block_code),
    .diag_load        (diag_load),
    .staging_i        (staging_i),
    .staging_q        (staging_q),
    .active_i         (active_i),
    .active_q         (active_q),
    .apply_request    (apply_request),
    .apply_taken      (apply_taken),
    .solve_running    (solve_running),
    .handover_pending (handover_pending),
    .work_busy        (work_busy),
    .adapting         (adapting),
    .mismatch_pulse   (mismatch_pulse),
    .early_pulse      (early_pulse),
    .discard_pulse    (discard_pulse),
    .handover_taken   (handover_taken),
    .diverr_pulse     (diverr_pulse),
    .solve_done_pulse (solve_done_pulse),
    .busy             (registers_busy)
  );

  adaptation u_adaptation (
    .clk              (clk),
    .reset            (reset_internal),
    .adapt_enable     (adapt_enable),
    .iterations       (iterations),
    .block_code       (block_code),
    .diag_load        (diag_load),
    .sample_valid     (sample_valid),
    .basis_i          (basis_i),
    .basis_q          (basis_q),
    .rx_i             (basis_rx_i),
    .rx_q             (basis_rx_q),
    .block_end        (block_end),
    .swap_point       (swap_point),
    .active_i         (active_i),
    .active_q         (active_q),
    .result_i         (result_i),
    .result_q         (result_q),
    .handover_pending (handover_pending),
    .handover_taken   (handover_taken),
    .div_req          (out_div_req),
    .div_num          (out_div_num),
    .div_den          (out_div_den),
    .div_ack          (in_div_ack),
    .div_quot         (in_div_quot),
    .div_exp          (in_div_exp),
    .div_err          (in_div_err),
    .solve_running    (solve_running),
    .adapting         (adapting),
    .busy             (adaptation_busy),
    .discard_pulse    (discard_pulse),
    .diverr_pulse     (diverr_pulse),
    .solve_done_pulse (solve_done_pulse)
  );

endmodule
