// AXI4-Lite slave

module axi_lite_slave (
  input  logic        clk_axi,
  input  logic        axi_reset,

  // Byte offsets within a word are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        access_start,
  output logic        access_pending,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  output logic        access_strobe_full,
  input  logic        answer_valid,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  logic idle;
  logic write_offered;
  logic write_taken;
  logic read_taken;
  logic answer_taken;

  assign idle = ~(s_axi_awready | s_axi_arready | access_pending | s_axi_bvalid | s_axi_rvalid);
  assign write_offered = s_axi_awvalid & s_axi_wvalid;
  assign write_taken = s_axi_awready & write_offered;
  assign read_taken = s_axi_arready & s_axi_arvalid;
  assign answer_taken = access_pending & answer_valid;

  // Offer ready for one cycle, write ahead of read
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= idle & write_offered;
      s_axi_wready <= idle & write_offered;
      s_axi_arready <= idle & ~write_offered & s_axi_arvalid;
    end
  end

  // Track the access in progress
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      access_start <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      access_start <= write_taken | read_taken;
      if (write_taken | read_taken)
        access_pending <= 1'b1;
      else if (answer_taken)
        access_pending <= 1'b0;
    end
  end

  // Capture address and data
  always_ff @(posedge clk_axi) begin
    if (write_taken) begin
      access_write <= 1'b1;
      access_address <= s_axi_awaddr[11:2];
      access_wdata <= s_axi_wdata;
      access_strobe_full <= &s_axi_wstrb;
    end else if (read_taken) begin
      access_write <= 1'b0;
      access_address <= s_axi_araddr[11:2];
    end
  end

  // Hold the response until the master takes it
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
    end else begin
      if (answer_taken & access_write)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
      if (answer_taken & ~access_write)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
      if (answer_taken) begin
        s_axi_bresp <= {answer_error, 1'b0};
        s_axi_rresp <= {answer_error, 1'b0};
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (answer_taken & ~access_write)
      s_axi_rdata <= answer_rdata;
  end

endmodule
