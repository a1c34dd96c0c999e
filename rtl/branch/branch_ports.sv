// Branch port registers

module branch_ports (
  input  logic        clk,
  input  logic        reset,

  // partition input pins
  input  logic [15:0] tx_own_i,
  input  logic [15:0] tx_own_q,
  input  logic        tx_own_valid,
  input  logic [15:0] tx_partner_i,
  input  logic [15:0] tx_partner_q,
  input  logic        tx_partner_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        rx_valid,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  // No branch register uses write data above bit 17.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        div_ack,
  input  logic [17:0] div_quot,
  input  logic [7:0]  div_exp,
  input  logic        div_err,

  // partition output pins
  output logic [15:0] cancel_i,
  output logic [15:0] cancel_q,
  output logic        cancel_valid,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        div_req,
  output logic [47:0] div_num,
  output logic [47:0] div_den,
  output logic        busy,
  output logic        reset_done,

  // registered inputs to the units
  output logic        reset_internal,
  output logic [15:0] in_tx_own_i,
  output logic [15:0] in_tx_own_q,
  output logic        in_tx_own_valid,
  output logic [15:0] in_tx_partner_i,
  output logic [15:0] in_tx_partner_q,
  output logic        in_tx_partner_valid,
  output logic [15:0] in_rx_i,
  output logic [15:0] in_rx_q,
  output logic        in_rx_valid,
  output logic        in_reg_req,
  output logic        in_reg_we,
  output logic [5:0]  in_reg_addr,
  output logic [17:0] in_reg_wdata,
  output logic        in_div_ack,
  output logic [17:0] in_div_quot,
  output logic [7:0]  in_div_exp,
  output logic        in_div_err,

  // unit results to the output registers
  input  logic [15:0] out_cancel_i,
  input  logic [15:0] out_cancel_q,
  input  logic        out_cancel_valid,
  input  logic        out_reg_ack,
  input  logic [31:0] out_reg_rdata,
  input  logic        out_div_req,
  input  logic [47:0] out_div_num,
  input  logic [47:0] out_div_den,

  // activity of the units
  input  logic        basis_busy,
  input  logic        fir_busy,
  input  logic        canceller_busy,
  input  logic        registers_busy,
  input  logic        adaptation_busy,
  output logic        work_busy
);

  // register reset for distribution
  always_ff @(posedge clk) begin
    reset_internal <= reset;
  end

  // Input valids are cleared by the reset pin itself, one cycle ahead of the
  // units, so that a valid is taken exactly when the units see it out of reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_tx_own_valid <= 1'b0;
      in_tx_partner_valid <= 1'b0;
      in_rx_valid <= 1'b0;
      in_reg_req <= 1'b0;
      in_div_ack <= 1'b0;
    end else begin
      in_tx_own_valid <= tx_own_valid;
      in_tx_partner_valid <= tx_partner_valid;
      in_rx_valid <= rx_valid;
      in_reg_req <= reg_req;
      in_div_ack <= div_ack;
    end
  end

  // capture input data with its strobe
  always_ff @(posedge clk) begin
    if (tx_own_valid) begin
      in_tx_own_i <= tx_own_i;
      in_tx_own_q <= tx_own_q;
    end
    if (tx_partner_valid) begin
      in_tx_partner_i <= tx_partner_i;
      in_tx_partner_q <= tx_partner_q;
    end
    if (rx_valid) begin
      in_rx_i <= rx_i;
      in_rx_q <= rx_q;
    end
    if (reg_req) begin
      in_reg_we <= reg_we;
      in_reg_addr <= reg_addr;
      in_reg_wdata <= reg_wdata[17:0];
    end
    if (div_ack) begin
      in_div_quot <= div_quot;
      in_div_exp <= div_exp;
      in_div_err <= div_err;
    end
  end

  // gather activity
  assign work_busy = in_rx_valid | in_div_ack | cancel_valid | basis_busy | fir_busy
                   | canceller_busy | adaptation_busy;

  // register output strobes and status
  always_ff @(posedge clk) begin
    if (reset_internal) begin
      cancel_valid <= 1'b0;
      reg_ack <= 1'b0;
      div_req <= 1'b0;
      busy <= 1'b0;
      reset_done <= 1'b0;
    end else begin
      cancel_valid <= out_cancel_valid;
      reg_ack <= out_reg_ack;
      div_req <= out_div_req;
      busy <= work_busy | in_reg_req | registers_busy | reg_ack;
      reset_done <= ~reset;
    end
  end

  // capture output data with its strobe
  always_ff @(posedge clk) begin
    if (out_cancel_valid) begin
      cancel_i <= out_cancel_i;
      cancel_q <= out_cancel_q;
    end
    if (out_reg_ack) begin
      reg_rdata <= out_reg_rdata;
    end
    if (out_div_req) begin
      div_num <= out_div_num;
      div_den <= out_div_den;
    end
  end

endmodule
