// AXI clock divider

module clock_divider (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_reset,
  input  logic axi_reset_sync,
  output logic clk_axi,
  output logic s_axi_aclk,
  output logic axi_reset,
  output logic axi_hold,
  output logic axi_second_cycle
);

  logic       joint_reset;
  logic       divided_clock;
  logic       axi_mid_edge;
  logic [2:0] holdoff_count;
  logic       aclk_enable;

  assign joint_reset = core_reset & axi_reset_sync;

  // Track the AXI phase on a flop of its own, so that no data pin loads the clock net
  always_ff @(posedge clk) begin
    if (joint_reset)
      axi_second_cycle <= 1'b1;
    else
      axi_second_cycle <= ~axi_second_cycle;
  end

  // Divide by two, held low in a joint reset. The divider follows the phase flop
  // rather than its own output, so that the two agree after any sequence of resets.
  always_ff @(posedge clk) begin
    if (joint_reset)
      divided_clock <= 1'b0;
    else
      divided_clock <= axi_second_cycle;
  end

  assign axi_mid_edge = ~axi_second_cycle & ~joint_reset;

  // Bypass the divider in scan shift
  clock_mux u_axi_clock_mux (
    .functional_clk (divided_clock),
    .test_clk       (clk),
    .test_select    (test_mode),
    .clk_out        (clk_axi)
  );

  // Count the hold-off in AXI cycles on the core clock
  // The joint reset stops clk_axi before its own flops can see the reset, so the
  // hold-off state and the s_axi_aclk gate enable are kept on clk, where the reset
  // always reaches them. While clk_axi runs they change only at the core edge in the
  // middle of an AXI cycle, so that every clk_axi flop and the gate latch see a settled
  // value.
  always_ff @(posedge clk) begin
    if (joint_reset || axi_mid_edge) begin
      if (axi_reset_sync) begin
        holdoff_count <= 3'd0;
        axi_hold <= 1'b1;
        aclk_enable <= 1'b0;
      end else begin
        if (holdoff_count != 3'd7)
          holdoff_count <= holdoff_count + 3'd1;
        axi_hold <= holdoff_count < 3'd6;
        aclk_enable <= holdoff_count == 3'd7;
      end
    end
  end

  // Reset the AXI domain from a clk_axi flop
  always_ff @(posedge clk_axi) begin
    axi_reset <= axi_hold;
  end

  // Forward the AXI clock, stopped low through reset and hold-off
  clock_gate u_aclk_gate (
    .clk         (clk_axi),
    .enable      (aclk_enable),
    .test_enable (scan_en),
    .gated_clk   (s_axi_aclk)
  );

endmodule
