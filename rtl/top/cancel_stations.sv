// Cancel stations

module cancel_stations (
  input  logic             clk,
  input  logic [3:0]       north_reset,
  input  logic [7:0][15:0] branch_i,
  input  logic [7:0][15:0] branch_q,
  input  logic [7:0]       branch_valid,
  output logic [127:0]     cancel_i,
  output logic [127:0]     cancel_q,
  output logic [7:0]       cancel_valid
);

  logic [7:0]       station_valid;
  logic [7:0][15:0] station_i;
  logic [7:0][15:0] station_q;

  // Stations in the channels at the north ends
  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (north_reset[branch / 2])
        station_valid[branch] <= 1'b0;
      else
        station_valid[branch] <= branch_valid[branch];
    end
  end

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (branch_valid[branch]) begin
        station_i[branch] <= branch_i[branch];
        station_q[branch] <= branch_q[branch];
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (north_reset[branch / 2])
        cancel_valid[branch] <= 1'b0;
      else
        cancel_valid[branch] <= station_valid[branch];
    end
  end

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (station_valid[branch]) begin
        cancel_i[16 * branch +: 16] <= station_i[branch];
        cancel_q[16 * branch +: 16] <= station_q[branch];
      end
    end
  end

endmodule
