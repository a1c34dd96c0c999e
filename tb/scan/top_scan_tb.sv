// Top scan shift testbench

`timescale 1ns / 1ps

module top_scan_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic [127:0] tx_i;
  logic [127:0] tx_q;
  logic [7:0]   tx_valid;
  logic [127:0] rx_i;
  logic [127:0] rx_q;
  logic [7:0]   rx_valid;
  logic [127:0] cancel_i;
  logic [127:0] cancel_q;
  logic [7:0]   cancel_valid;
  logic         s_axi_aclk;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  // Shift at the 100 MHz scan clock
  always #5 clk = ~clk;

  assign test_mode = 1'b1;
  assign scan_en = 1'b1;

  // Drive every functional input with noise, which the chains must ignore
  always @(negedge clk) begin
    rst_n <= 1'($urandom);
    axi_rst_n <= 1'($urandom);
    tx_i <= {$urandom, $urandom, $urandom, $urandom};
    tx_q <= {$urandom, $urandom, $urandom, $urandom};
    tx_valid <= 8'($urandom);
    rx_i <= {$urandom, $urandom, $urandom, $urandom};
    rx_q <= {$urandom, $urandom, $urandom, $urandom};
    rx_valid <= 8'($urandom);
    s_axi_awaddr <= 12'($urandom);
    s_axi_awprot <= 3'($urandom);
    s_axi_awvalid <= 1'($urandom);
    s_axi_wdata <= $urandom;
    s_axi_wstrb <= 4'($urandom);
    s_axi_wvalid <= 1'($urandom);
    s_axi_bready <= 1'($urandom);
    s_axi_araddr <= 12'($urandom);
    s_axi_arprot <= 3'($urandom);
    s_axi_arvalid <= 1'($urandom);
    s_axi_rready <= 1'($urandom);
  end

  pimc_top dut (.*);

  scan_checker #(.CHAINS(36)) chain_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
