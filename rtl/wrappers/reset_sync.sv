// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic released;

  sync_2ff u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (released)
  );

  assign reset = ~released;

endmodule
