// Root clock gates

module root_clock_gates (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [1:0] half_reset,
  input  logic [3:0] pair_reset,
  input  logic [7:0] reset_done,
  input  logic [7:0] sample_arriving,
  input  logic [7:0] access_pending,
  input  logic [7:0] answer_arriving,
  input  logic [7:0] busy,
  output logic [7:0] gate_enable,
  output logic [7:0] branch_clk
);

  logic [7:0]      activity;
  logic [7:0][4:0] hold_count;

  // Wake on anything that the partition must capture at the next edge
  always_comb begin
    for (int branch = 0; branch < 8; branch++) begin
      activity[branch] = half_reset[branch / 4] | pair_reset[branch / 2] | sample_arriving[branch]
                         | access_pending[branch] | answer_arriving[branch];
    end
  end

  // Keep the gate open 32 cycles after the last activity
  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (activity[branch])
        hold_count[branch] <= 5'd31;
      else if (hold_count[branch] != 5'd0)
        hold_count[branch] <= hold_count[branch] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      gate_enable[branch] <= activity[branch] | busy[branch] | ~reset_done[branch] | (hold_count[branch] != 5'd0);
    end
  end

  // One gate under each partition clock pin
  clock_gate u_root_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (branch_clk[0])
  );

  clock_gate u_root_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (branch_clk[1])
  );

  clock_gate u_root_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (branch_clk[2])
  );

  clock_gate u_root_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (branch_clk[3])
  );

  clock_gate u_root_gate4 (
    .clk         (clk),
    .enable      (gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (branch_clk[4])
  );

  clock_gate u_root_gate5 (
    .clk         (clk),
    .enable      (gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (branch_clk[5])
  );

  clock_gate u_root_gate6 (
    .clk         (clk),
    .enable      (gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (branch_clk[6])
  );

  clock_gate u_root_gate7 (
    .clk         (clk),
    .enable      (gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (branch_clk[7])
  );

endmodule
