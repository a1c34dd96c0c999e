// Global registers and address decode

module register_file (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        axi_reset,
  input  logic        east_reset,

  input  logic        access_start,
  input  logic        access_pending,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_wdata,
  input  logic        access_strobe_full,
  output logic        answer_valid,
  output logic        answer_error,
  output logic [31:0] answer_rdata,

  output logic        bus_request,
  output logic [2:0]  bus_branch,
  output logic [5:0]  bus_offset,
  output logic        bus_reply_wanted,
  input  logic        reply_valid,
  input  logic        reply_error,
  input  logic [31:0] reply_rdata,

  input  logic [7:0]  reset_done_status,
  input  logic [7:0]  gate_status,
  input  logic        division_served,
  output logic [7:0]  branch_enable
);

  import pimc_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(BRANCHES), 4'd0, 4'(MAC_CELLS)};

  logic        global_region;
  logic        branch_region;
  logic [7:0]  global_word;
  logic        global_listed;
  logic        write_allowed;
  logic        global_write;
  logic        immediate;
  logic [31:0] global_rdata;
  logic [31:0] scratch;
  logic [31:0] division_count;

  // Decode the address map
  assign global_region = access_address[11:10] == 2'b00;
  assign branch_region = access_address[11:10] == 2'b01 || access_address[11:10] == 2'b10;
  assign global_word = access_address[9:2];
  assign global_listed = global_region && global_word <= 8'd6;
  assign write_allowed = ~access_write | access_strobe_full;
  assign global_write = access_start & access_write & access_strobe_full & global_region;

  // Send branch windows to the register bus
  assign bus_request = access_start & branch_region & write_allowed;
  assign bus_branch = {access_address[11], access_address[9:8]};
  assign bus_offset = access_address[7:2];
  assign bus_reply_wanted = access_pending & branch_region & write_allowed;

  // Answer everything else at once
  assign immediate = access_start & ~(branch_region & write_allowed);
  assign answer_valid = immediate | (bus_reply_wanted & reply_valid);

  always_comb begin
    if (immediate) begin
      answer_error = ~write_allowed | ~global_listed;
      answer_rdata = (access_write | ~global_listed) ? 32'd0 : global_rdata;
    end else begin
      answer_error = reply_error;
      answer_rdata = reply_rdata;
    end
  end

  // Read mux
  always_comb begin
    case (global_word)
      8'd0: global_rdata = ID_VALUE;
      8'd1: global_rdata = CONFIG_VALUE;
      8'd2: global_rdata = {24'd0, branch_enable};
      8'd3: global_rdata = {24'd0, reset_done_status};
      8'd4: global_rdata = scratch;
      8'd5: global_rdata = {24'd0, gate_status};
      8'd6: global_rdata = division_count;
      default: global_rdata = 32'd0;
    endcase
  end

  // Writable registers
  always_ff @(posedge clk_axi) begin
    if (axi_reset)
      branch_enable <= 8'hFF;
    else if (global_write && global_word == 8'd2)
      branch_enable <= access_wdata[7:0];
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset)
      scratch <= 32'd0;
    else if (global_write && global_word == 8'd4)
      scratch <= access_wdata;
  end

  // Count divisions on the core clock, cleared by rst_n only
  always_ff @(posedge clk) begin
    if (east_reset)
      division_count <= 32'd0;
    else if (division_served)
      division_count <= division_count + 32'd1;
  end

endmodule
