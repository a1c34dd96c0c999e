// Hodder-PIMC top level

module pimc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [127:0] tx_i,
  input  logic [127:0] tx_q,
  input  logic [7:0]   tx_valid,
  input  logic [127:0] rx_i,
  input  logic [127:0] rx_q,
  input  logic [7:0]   rx_valid,
  output logic [127:0] cancel_i,
  output logic [127:0] cancel_q,
  output logic [7:0]   cancel_valid,

  output logic         s_axi_aclk,
  input  logic [11:0]  s_axi_awaddr,
  // Protection bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own four chains are joined when scan is inserted.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  logic             core_reset;
  logic             axi_reset_sync;
  logic [1:0]       half_reset;
  logic [3:0]       pair_reset;
  logic [3:0]       north_reset;
  logic             clk_axi;
  logic             axi_reset;
  logic             axi_hold;
  logic             axi_second_cycle;

  logic             access_start;
  logic             access_pending;
  logic             access_write;
  logic [11:2]      access_address;
  logic [31:0]      access_wdata;
  logic             access_strobe_full;
  logic             answer_valid;
  logic             answer_error;
  logic [31:0]      answer_rdata;
  logic             bus_request;
  logic [2:0]       bus_branch;
  logic [5:0]       bus_offset;
  logic             bus_reply_wanted;
  logic             reply_valid;
  logic             reply_error;
  logic [31:0]      reply_rdata;
  logic [7:0]       branch_enable_register;
  logic [7:0]       branch_enable;
  logic [7:0]       gate_status;
  logic [7:0]       reset_done_status;
  logic             division_served;

  logic [7:0]       branch_accept;
  logic [7:0]       tx_arriving;
  logic [7:0]       rx_arriving;
  logic [7:0]       access_arriving;
  logic [7:0]       answer_arriving;
  logic [7:0]       gate_enable;
  logic [7:0]       branch_clk;

  logic [7:0][15:0] own_i;
  logic [7:0][15:0] own_q;
  logic [7:0]       own_valid;
  logic [7:0][15:0] partner_i;
  logic [7:0][15:0] partner_q;
  logic [7:0]       partner_valid;
  logic [7:0][15:0] branch_rx_i;
  logic [7:0][15:0] branch_rx_q;
  logic [7:0]       branch_rx_valid;
  logic [7:0][15:0] branch_cancel_i;
  logic [7:0][15:0] branch_cancel_q;
  logic [7:0]       branch_cancel_valid;
  logic [7:0]       reg_req;
  logic [3:0]       pair_we;
  logic [3:0][5:0]  pair_addr;
  logic [3:0][31:0] pair_wdata;
  logic [7:0]       reg_ack;
  logic [7:0][31:0] reg_rdata;
  logic [7:0]       div_req;
  logic [7:0][47:0] div_num;
  logic [7:0][47:0] div_den;
  logic [7:0]       div_ack;
  logic [3:0][17:0] pair_quot;
  logic [3:0][7:0]  pair_exp;
  logic [3:0]       pair_err;
  logic [7:0]       busy;
  logic [7:0]       reset_done;

  // Resets and clocks
  reset_control u_reset_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .core_reset     (core_reset),
    .axi_reset_sync (axi_reset_sync),
    .half_reset     (half_reset),
    .pair_reset     (pair_reset),
    .north_reset    (north_reset)
  );

  clock_divider u_clock_divider (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .axi_reset_sync   (axi_reset_sync),
    .clk_axi          (clk_axi),
    .s_axi_aclk       (s_axi_aclk),
    .axi_reset        (axi_reset),
    .axi_hold         (axi_hold),
    .axi_second_cycle (axi_second_cycle)
  );

  // AXI slave and registers
  axi_lite_slave u_axi_lite_slave (
    .clk_axi            (clk_axi),
    .axi_reset          (axi_reset),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .access_start       (access_start),
    .access_pending     (access_pending),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_strobe_full (access_strobe_full),
    .answer_valid       (answer_valid),
    .answer_error       (answer_error),
    .answer_rdata       (answer_rdata)
  );

  register_file u_register_file (
    .clk                (clk),
    .clk_axi            (clk_axi),
    .axi_reset          (axi_reset),
    .east_reset         (pair_reset[3]),
    .access_start       (access_start),
    .access_pending     (access_pending),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_strobe_full (access_strobe_full),
    .answer_valid       (answer_valid),
    .answer_error       (answer_error),
    .answer_rdata       (answer_rdata),
    .bus_request        (bus_request),
    .bus_branch         (bus_branch),
    .bus_offset         (bus_offset),
    .bus_reply_wanted   (bus_reply_wanted),
    .reply_valid        (reply_valid),
    .reply_error        (reply_error),
    .reply_rdata        (reply_rdata),
    .reset_done_status  (reset_done_status),
    .gate_status        (gate_status),
    .division_served    (division_served),
    .branch_enable      (branch_enable_register)
  );

  register_bus u_register_bus (
    .clk                    (clk),
    .axi_hold               (axi_hold),
    .axi_second_cycle       (axi_second_cycle),
    .pair_reset             (pair_reset),
    .request                (bus_request),
    .request_branch         (bus_branch),
    .request_write          (access_write),
    .request_offset         (bus_offset),
    .request_wdata          (access_wdata),
    .reply_wanted           (bus_reply_wanted),
    .reply_valid            (reply_valid),
    .reply_error            (reply_error),
    .reply_rdata            (reply_rdata),
    .branch_enable_register (branch_enable_register),
    .branch_enable          (branch_enable),
    .gate_enable            (gate_enable),
    .gate_status            (gate_status),
    .reset_done_status      (reset_done_status),
    .access_pending         (access_arriving),
    .reg_req                (reg_req),
    .pair_we                (pair_we),
    .pair_addr              (pair_addr),
    .pair_wdata             (pair_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .reset_done             (reset_done)
  );

  // Shared divider
  scalar_divider u_scalar_divider (
    .clk             (clk),
    .core_reset      (core_reset),
    .half_reset      (half_reset),
    .pair_reset      (pair_reset),
    .div_req         (div_req),
    .div_num         (div_num),
    .div_den         (div_den),
    .answer_arriving (answer_arriving),
    .div_ack         (div_ack),
    .pair_quot       (pair_quot),
    .pair_exp        (pair_exp),
    .pair_err        (pair_err),
    .division_served (division_served)
  );

  // Sample streams
  // A branch takes samples only while it is enabled and out of reset.
  assign branch_accept = branch_enable & reset_done;

  tx_distribution u_tx_distribution (
    .clk             (clk),
    .pair_reset      (pair_reset),
    .tx_i            (tx_i),
    .tx_q            (tx_q),
    .tx_valid        (tx_valid),
    .branch_accept   (branch_accept),
    .sample_arriving (tx_arriving),
    .own_i           (own_i),
    .own_q           (own_q),
    .own_valid       (own_valid),
    .partner_i       (partner_i),
    .partner_q       (partner_q),
    .partner_valid   (partner_valid)
  );

  rx_stations u_rx_stations (
    .clk             (clk),
    .pair_reset      (pair_reset),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .rx_valid        (rx_valid),
    .branch_accept   (branch_accept),
    .sample_arriving (rx_arriving),
    .branch_i        (branch_rx_i),
    .branch_q        (branch_rx_q),
    .branch_valid    (branch_rx_valid)
  );

  cancel_stations u_cancel_stations (
    .clk          (clk),
    .north_reset  (north_reset),
    .branch_i     (branch_cancel_i),
    .branch_q     (branch_cancel_q),
    .branch_valid (branch_cancel_valid),
    .cancel_i     (cancel_i),
    .cancel_q     (cancel_q),
    .cancel_valid (cancel_valid)
  );

  // Root clock gates
  root_clock_gates u_root_clock_gates (
    .clk             (clk),
    .scan_en         (scan_en),
    .half_reset      (half_reset),
    .pair_reset      (pair_reset),
    .reset_done      (reset_done),
    .sample_arriving (tx_arriving | rx_arriving),
    .access_pending  (access_arriving),
    .answer_arriving (answer_arriving),
    .busy            (busy),
    .gate_enable     (gate_enable),
    .branch_clk      (branch_clk)
  );

  // Partitions
  pimc_branch u_branch0 (
    .clk              (branch_clk[0]),
    .reset            (pair_reset[0]),
    .tx_own_i         (own_i[0]),
    .tx_own_q         (own_q[0]),
    .tx_own_valid     (own_valid[0]),
    .tx_partner_i     (partner_i[0]),
    .tx_partner_q     (partner_q[0]),
    .tx_partner_valid (partner_valid[0]),
    .rx_i             (branch_rx_i[0]),
    .rx_q             (branch_rx_q[0]),
    .rx_valid         (branch_rx_valid[0]),
    .cancel_i         (branch_cancel_i[0]),
    .cancel_q         (branch_cancel_q[0]),
    .cancel_valid     (branch_cancel_valid[0]),
    .reg_req          (reg_req[0]),
    .reg_we           (pair_we[0]),
    .reg_addr         (pair_addr[0]),
    .reg_wdata        (pair_wdata[0]),
    .reg_ack          (reg_ack[0]),
    .reg_rdata        (reg_rdata[0]),
    .div_req          (div_req[0]),
    .div_num          (div_num[0]),
    .div_den          (div_den[0]),
    .div_ack          (div_ack[0]),
    .div_quot         (pair_quot[0]),
    .div_exp          (pair_exp[0]),
    .div_err          (pair_err[0]),
    .busy             (busy[0]),
    .reset_done       (reset_done[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  pimc_branch u_branch1 (
    .clk              (branch_clk[1]),
    .reset            (pair_reset[0]),
    .tx_own_i         (own_i[1]),
    .tx_own_q         (own_q[1]),
    .tx_own_valid     (own_valid[1]),
    .tx_partner_i     (partner_i[1]),
    .tx_partner_q     (partner_q[1]),
    .tx_partner_valid (partner_valid[1]),
    .rx_i             (branch_rx_i[1]),
    .rx_q             (branch_rx_q[1]),
    .rx_valid         (branch_rx_valid[1]),
    .cancel_i         (branch_cancel_i[1]),
    .cancel_q         (branch_cancel_q[1]),
    .cancel_valid     (branch_cancel_valid[1]),
    .reg_req          (reg_req[1]),
    .reg_we           (pair_we[0]),
    .reg_addr         (pair_addr[0]),
    .reg_wdata        (pair_wdata[0]),
    .reg_ack          (reg_ack[1]),
    .reg_rdata        (reg_rdata[1]),
    .div_req          (div_req[1]),
    .div_num          (div_num[1]),
    .div_den          (div_den[1]),
    .div_ack          (div_ack[1]),
    .div_quot         (pair_quot[0]),
    .div_exp          (pair_exp[0]),
    .div_err          (pair_err[0]),
    .busy             (busy[1]),
    .reset_done       (reset_done[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  pimc_branch u_branch2 (
    .clk              (branch_clk[2]),
    .reset            (pair_reset[1]),
    .tx_own_i         (own_i[2]),
    .tx_own_q         (own_q[2]),
    .tx_own_valid     (own_valid[2]),
    .tx_partner_i     (partner_i[2]),
    .tx_partner_q     (partner_q[2]),
    .tx_partner_valid (partner_valid[2]),
    .rx_i             (branch_rx_i[2]),
    .rx_q             (branch_rx_q[2]),
    .rx_valid         (branch_rx_valid[2]),
    .cancel_i         (branch_cancel_i[2]),
    .cancel_q         (branch_cancel_q[2]),
    .cancel_valid     (branch_cancel_valid[2]),
    .reg_req          (reg_req[2]),
    .reg_we           (pair_we[1]),
    .reg_addr         (pair_addr[1]),
    .reg_wdata        (pair_wdata[1]),
    .reg_ack          (reg_ack[2]),
    .reg_rdata        (reg_rdata[2]),
    .div_req          (div_req[2]),
    .div_num          (div_num[2]),
    .div_den          (div_den[2]),
    .div_ack          (div_ack[2]),
    .div_quot         (pair_quot[1]),
    .div_exp          (pair_exp[1]),
    .div_err          (pair_err[1]),
    .busy             (busy[2]),
    .reset_done       (reset_done[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  pimc_branch u_branch3 (
    .clk              (branch_clk[3]),
    .reset            (pair_reset[1]),
    .tx_own_i         (own_i[3]),
    .tx_own_q         (own_q[3]),
    .tx_own_valid     (own_valid[3]),
    .tx_partner_i     (partner_i[3]),
    .tx_partner_q     (partner_q[3]),
    .tx_partner_valid (partner_valid[3]),
    .rx_i             (branch_rx_i[3]),
    .rx_q             (branch_rx_q[3]),
    .rx_valid         (branch_rx_valid[3]),
    .cancel_i         (branch_cancel_i[3]),
    .cancel_q         (branch_cancel_q[3]),
    .cancel_valid     (branch_cancel_valid[3]),
    .reg_req          (reg_req[3]),
    .reg_we           (pair_we[1]),
    .reg_addr         (pair_addr[1]),
    .reg_wdata        (pair_wdata[1]),
    .reg_ack          (reg_ack[3]),
    .reg_rdata        (reg_rdata[3]),
    .div_req          (div_req[3]),
    .div_num          (div_num[3]),
    .div_den          (div_den[3]),
    .div_ack          (div_ack[3]),
    .div_quot         (pair_quot[1]),
    .div_exp          (pair_exp[1]),
    .div_err          (pair_err[1]),
    .busy             (busy[3]),
    .reset_done       (reset_done[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  pimc_branch u_branch4 (
    .clk              (branch_clk[4]),
    .reset            (pair_reset[2]),
    .tx_own_i         (own_i[4]),
    .tx_own_q         (own_q[4]),
    .tx_own_valid     (own_valid[4]),
    .tx_partner_i     (partner_i[4]),
    .tx_partner_q     (partner_q[4]),
    .tx_partner_valid (partner_valid[4]),
    .rx_i             (branch_rx_i[4]),
    .rx_q             (branch_rx_q[4]),
    .rx_valid         (branch_rx_valid[4]),
    .cancel_i         (branch_cancel_i[4]),
    .cancel_q         (branch_cancel_q[4]),
    .cancel_valid     (branch_cancel_valid[4]),
    .reg_req          (reg_req[4]),
    .reg_we           (pair_we[2]),
    .reg_addr         (pair_addr[2]),
    .reg_wdata        (pair_wdata[2]),
    .reg_ack          (reg_ack[4]),
    .reg_rdata        (reg_rdata[4]),
    .div_req          (div_req[4]),
    .div_num          (div_num[4]),
    .div_den          (div_den[4]),
    .div_ack          (div_ack[4]),
    .div_quot         (pair_quot[2]),
    .div_exp          (pair_exp[2]),
    .div_err          (pair_err[2]),
    .busy             (busy[4]),
    .reset_done       (reset_done[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  pimc_branch u_branch5 (
    .clk              (branch_clk[5]),
    .reset            (pair_reset[2]),
    .tx_own_i         (own_i[5]),
    .tx_own_q         (own_q[5]),
    .tx_own_valid     (own_valid[5]),
    .tx_partner_i     (partner_i[5]),
    .tx_partner_q     (partner_q[5]),
    .tx_partner_valid (partner_valid[5]),
    .rx_i             (branch_rx_i[5]),
    .rx_q             (branch_rx_q[5]),
    .rx_valid         (branch_rx_valid[5]),
    .cancel_i         (branch_cancel_i[5]),
    .cancel_q         (branch_cancel_q[5]),
    .cancel_valid     (branch_cancel_valid[5]),
    .reg_req          (reg_req[5]),
    .reg_we           (pair_we[2]),
    .reg_addr         (pair_addr[2]),
    .reg_wdata        (pair_wdata[2]),
    .reg_ack          (reg_ack[5]),
    .reg_rdata        (reg_rdata[5]),
    .div_req          (div_req[5]),
    .div_num          (div_num[5]),
    .div_den          (div_den[5]),
    .div_ack          (div_ack[5]),
    .div_quot         (pair_quot[2]),
    .div_exp          (pair_exp[2]),
    .div_err          (pair_err[2]),
    .busy             (busy[5]),
    .reset_done       (reset_done[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  pimc_branch u_branch6 (
    .clk              (branch_clk[6]),
    .reset            (pair_reset[3]),
    .tx_own_i         (own_i[6]),
    .tx_own_q         (own_q[6]),
    .tx_own_valid     (own_valid[6]),
    .tx_partner_i     (partner_i[6]),
    .tx_partner_q     (partner_q[6]),
    .tx_partner_valid (partner_valid[6]),
    .rx_i             (branch_rx_i[6]),
    .rx_q             (branch_rx_q[6]),
    .rx_valid         (branch_rx_valid[6]),
    .cancel_i         (branch_cancel_i[6]),
    .cancel_q         (branch_cancel_q[6]),
    .cancel_valid     (branch_cancel_valid[6]),
    .reg_req          (reg_req[6]),
    .reg_we           (pair_we[3]),
    .reg_addr         (pair_addr[3]),
    .reg_wdata        (pair_wdata[3]),
    .reg_ack          (reg_ack[6]),
    .reg_rdata        (reg_rdata[6]),
    .div_req          (div_req[6]),
    .div_num          (div_num[6]),
    .div_den          (div_den[6]),
    .div_ack          (div_ack[6]),
    .div_quot         (pair_quot[3]),
    .div_exp          (pair_exp[3]),
    .div_err          (pair_err[3]),
    .busy             (busy[6]),
    .reset_done       (reset_done[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  pimc_branch u_branch7 (
    .clk              (branch_clk[7]),
    .reset            (pair_reset[3]),
    .tx_own_i         (own_i[7]),
    .tx_own_q         (own_q[7]),
    .tx_own_valid     (own_valid[7]),
    .tx_partner_i     (partner_i[7]),
    .tx_partner_q     (partner_q[7]),
    .tx_partner_valid (partner_valid[7]),
    .rx_i             (branch_rx_i[7]),
    .rx_q             (branch_rx_q[7]),
    .rx_valid         (branch_rx_valid[7]),
    .cancel_i         (branch_cancel_i[7]),
    .cancel_q         (branch_cancel_q[7]),
    .cancel_valid     (branch_cancel_valid[7]),
    .reg_req          (reg_req[7]),
    .reg_we           (pair_we[3]),
    .reg_addr         (pair_addr[3]),
    .reg_wdata        (pair_wdata[3]),
    .reg_ack          (reg_ack[7]),
    .reg_rdata        (reg_rdata[7]),
    .div_req          (div_req[7]),
    .div_num          (div_num[7]),
    .div_den          (div_den[7]),
    .div_ack          (div_ack[7]),
    .div_quot         (pair_quot[3]),
    .div_exp          (pair_exp[3]),
    .div_err          (pair_err[3]),
    .busy             (busy[7]),
    .reset_done       (reset_done[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

  // Top chains are stitched in the layout flow
  assign scan_out[35:32] = 4'd0;

endmodule
