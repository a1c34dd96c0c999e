// Partition scan shift testbench

`timescale 1ns / 1ps

module branch_scan_tb;

  logic        clk = 1'b0;
  logic        reset;
  logic [15:0] tx_own_i;
  logic [15:0] tx_own_q;
  logic        tx_own_valid;
  logic [15:0] tx_partner_i;
  logic [15:0] tx_partner_q;
  logic        tx_partner_valid;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic        rx_valid;
  logic [15:0] cancel_i;
  logic [15:0] cancel_q;
  logic        cancel_valid;
  logic        reg_req;
  logic        reg_we;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        div_req;
  logic [47:0] div_num;
  logic [47:0] div_den;
  logic        div_ack;
  logic [17:0] div_quot;
  logic [7:0]  div_exp;
  logic        div_err;
  logic        busy;
  logic        reset_done;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  // Shift at the 100 MHz scan clock
  always #5 clk = ~clk;

  assign test_mode = 1'b1;
  assign scan_en = 1'b1;

  // Drive every functional input with noise, which the chains must ignore
  always @(negedge clk) begin
    reset <= 1'($urandom);
    tx_own_i <= 16'($urandom);
    tx_own_q <= 16'($urandom);
    tx_own_valid <= 1'($urandom);
    tx_partner_i <= 16'($urandom);
    tx_partner_q <= 16'($urandom);
    tx_partner_valid <= 1'($urandom);
    rx_i <= 16'($urandom);
    rx_q <= 16'($urandom);
    rx_valid <= 1'($urandom);
    reg_req <= 1'($urandom);
    reg_we <= 1'($urandom);
    reg_addr <= 6'($urandom);
    reg_wdata <= $urandom;
    div_ack <= 1'($urandom);
    div_quot <= 18'($urandom);
    div_exp <= 8'($urandom);
    div_err <= 1'($urandom);
  end

  pimc_branch dut (.*);

  scan_checker #(.CHAINS(4)) chain_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
