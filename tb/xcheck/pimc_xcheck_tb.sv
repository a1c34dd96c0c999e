// Four-state reset check of the netlists

`timescale 1ns/1ps

module pimc_xcheck_tb;

  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 400;
  localparam int AFTER_READ_CYCLES = 200;
  localparam int ACLK_RESTART_LIMIT = 64;
  localparam int READ_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 20;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // design ports
  // Sample and AXI payload inputs are unknown whenever their valid is low, so that any
  // path from idle data into control shows up.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [127:0] tx_i = 'x;
  logic [127:0] tx_q = 'x;
  logic [7:0] tx_valid = '0;
  logic [127:0] rx_i = 'x;
  logic [127:0] rx_q = 'x;
  logic [7:0] rx_valid = '0;
  wire [127:0] cancel_i;
  wire [127:0] cancel_q;
  wire [7:0] cancel_valid;
  wire s_axi_aclk;
  logic [11:0] s_axi_awaddr = 'x;
  logic [2:0] s_axi_awprot = 'x;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 'x;
  logic [2:0] s_axi_arprot = 'x;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  pimc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_valid      (tx_valid),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .cancel_i      (cancel_i),
    .cancel_q      (cancel_q),
    .cancel_valid  (cancel_valid),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Core clock, 941 ps
  longint cycle = 0;

  initial begin
    forever begin
      #0.471;
      clk = 1'b1;
      cycle = cycle + 1;
      #0.470;
      clk = 1'b0;
    end
  end

  // Control outputs
  // The clk side must be known from the end of the resets. The AXI handshakes come from
  // clk_axi flops, which a joint reset cannot reach while it holds the divider, so they
  // are judged from the half cycle before the first s_axi_aclk edge, which the master
  // sees only after the AXI hold-off. scan_out is left out, because in functional mode it
  // shows the last flop of a chain, which may be a data flop without reset.
  wire [8:0] core_outputs = {s_axi_aclk, cancel_valid};
  wire [8:0] axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                            s_axi_arready, s_axi_rvalid, s_axi_rresp};

  bit core_checks = 1'b0;
  bit axi_checks = 1'b0;
  bit axi_unknown = 1'b1;
  longint axi_known_cycle = 0;
  int failures = 0;
  int checked = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(s_axi_aclk)) names = {names, " s_axi_aclk"};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ($isunknown(cancel_valid[bit_index])) names = {names, $sformatf(" cancel_valid[%0d]", bit_index)};
    end
    if (axi_checks) begin
      if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
      if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
      if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
      if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
      if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
      if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
      if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    end
    return names;
  endfunction

  // Judge the outputs a quarter period after each clk edge
  task automatic check_outputs();
    if (!core_checks) begin
      return;
    end
    checked++;

    // follow the AXI outputs up to the first edge that the master sees
    if (!axi_checks) begin
      if (axi_unknown && !$isunknown(axi_outputs)) begin
        axi_known_cycle = cycle;
      end
      axi_unknown = $isunknown(axi_outputs);
    end
    if ($isunknown(core_outputs) || (axi_checks && $isunknown(axi_outputs))) begin
      fail($sformatf("X or Z on%s", unknown_names()));
    end
  endtask

  always @(posedge clk) begin
    #0.235;
    check_outputs();
  end

  always @(negedge clk) begin
    #0.235;
    check_outputs();
  end

  // Open the AXI checks at the first s_axi_aclk edge after the resets
  always @(posedge s_axi_aclk) begin
    if (core_checks && !axi_checks) begin
      axi_checks = 1'b1;
      if (axi_unknown) begin
        fail("AXI outputs unknown just before the first s_axi_aclk edge");
      end else begin
        $display("cycle %0d: first s_axi_aclk edge, AXI outputs known since cycle %0d", cycle,
                 axi_known_cycle);
      end
    end
  end

  // AXI-Lite read, driven and sampled on the falling edge of s_axi_aclk
  task automatic axi_read(input logic [11:0] address, input logic [1:0] expected_response,
                          input logic [31:0] expected, input logic [31:0] mask);
    int waited;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arprot = 3'b000;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < READ_TIMEOUT) begin
      @(negedge s_axi_aclk);
      waited++;
    end
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_arprot = 'x;
    answered = 1'b0;
    while (!answered && waited < READ_TIMEOUT) begin
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      @(negedge s_axi_aclk);
      waited++;
    end
    s_axi_rready = 1'b0;
    if (!answered) begin
      fail($sformatf("read of 0x%03h not answered in %0d s_axi_aclk cycles", address, READ_TIMEOUT));
    end else if (response !== expected_response || $isunknown(data) ||
                 (data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%03h answered %b with %08h, expected %b with %08h under %08h",
                     address, response, data, expected_response, expected, mask));
    end else begin
      $display("cycle %0d: read 0x%03h answered %b with %08h", cycle, address, response, data);
    end
  endtask

  initial begin
    longint release_cycle;
    int unknown_at_start;
    $display("xcheck: every register starts unknown, both resets asserted");

    // Confirm that the run starts from unknown state
    @(posedge clk);
    #0.235;
    unknown_at_start = $countbits({core_outputs, axi_outputs}, 1'bx, 1'bz);
    $display("cycle %0d: %0d of %0d control bits unknown before the resets act", cycle,
             unknown_at_start, $bits(core_outputs) + $bits(axi_outputs));
    if (unknown_at_start == 0) begin
      fail("no control output is unknown at the start, so the run proves nothing");
    end

    // Hold both resets for the minimum length, counting the edge above
    repeat (RESET_CYCLES - 1) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    core_checks = 1'b1;
    $display("cycle %0d: rst_n and axi_rst_n released after %0d cycles", cycle, RESET_CYCLES);

    // Wait for the AXI clock to restart
    while (!axi_checks && cycle < release_cycle + ACLK_RESTART_LIMIT) begin
      @(posedge clk);
    end
    if (!axi_checks) begin
      fail($sformatf("s_axi_aclk did not restart within %0d cycles of the release",
                     ACLK_RESTART_LIMIT));
      axi_checks = 1'b1;
    end

    // Idle inputs
    while (cycle < release_cycle + IDLE_CYCLES) begin
      @(posedge clk);
    end
    $display("cycle %0d: %0d idle cycles checked, %0d failures", cycle, IDLE_CYCLES, failures);

    // A few register reads
    axi_read(12'h000, OKAY, 32'h5049_4D43, 32'hFFFF_FFFF);
    axi_read(12'h008, OKAY, 32'h0000_00FF, 32'hFFFF_FFFF);
    axi_read(12'h00C, OKAY, 32'h0000_00FF, 32'hFFFF_FFFF);
    axi_read(12'h014, OKAY, 32'h0000_0000, 32'hFFFF_FF00);
    axi_read(12'h400, OKAY, 32'h0000_0480, 32'hFFFF_FFFF);
    axi_read(12'hB04, OKAY, 32'h0000_0010, 32'hFFFF_FFFF);
    axi_read(12'h70C, OKAY, 32'h0000_0000, 32'hFFFF_FFFB);
    axi_read(12'h020, SLVERR, 32'h0000_0000, 32'hFFFF_FFFF);
    repeat (AFTER_READ_CYCLES) @(posedge clk);

    $display("xcheck: %0d half-cycle checks from cycle %0d to %0d, %0d failures", checked,
             release_cycle, cycle, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
