// Reset control

module reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic       core_reset,
  output logic       axi_reset_sync,
  output logic [1:0] half_reset,
  output logic [3:0] pair_reset,
  output logic [3:0] north_reset
);

  // Synchronize both pins
  reset_sync u_core_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  reset_sync u_axi_sync (
    .clk     (clk),
    .reset_n (axi_rst_n),
    .reset   (axi_reset_sync)
  );

  // Pipeline the core reset out along the strip
  // Every station carries the same value, so synthesis merges them unless the flow
  // keeps them apart. Each one is meant to sit beside the logic that it resets.
  always_ff @(posedge clk) begin
    half_reset <= {2{core_reset}};
    for (int pair = 0; pair < 4; pair++) begin
      pair_reset[pair] <= half_reset[pair / 2];
      north_reset[pair] <= pair_reset[pair];
    end
  end

endmodule
