// RX stations

module rx_stations (
  input  logic             clk,
  input  logic [3:0]       pair_reset,
  input  logic [127:0]     rx_i,
  input  logic [127:0]     rx_q,
  input  logic [7:0]       rx_valid,
  input  logic [7:0]       branch_accept,
  output logic [7:0]       sample_arriving,
  output logic [7:0][15:0] branch_i,
  output logic [7:0][15:0] branch_q,
  output logic [7:0]       branch_valid
);

  logic [7:0]       port_valid;
  logic [7:0][15:0] port_i;
  logic [7:0][15:0] port_q;

  // Port registers
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      if (pair_reset[stream / 2])
        port_valid[stream] <= 1'b0;
      else
        port_valid[stream] <= rx_valid[stream];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      if (rx_valid[stream]) begin
        port_i[stream] <= rx_i[16 * stream +: 16];
        port_q[stream] <= rx_q[16 * stream +: 16];
      end
    end
  end

  assign sample_arriving = port_valid & branch_accept;

  // One station ahead of each partition
  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (pair_reset[branch / 2])
        branch_valid[branch] <= 1'b0;
      else
        branch_valid[branch] <= sample_arriving[branch];
    end
  end

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (sample_arriving[branch]) begin
        branch_i[branch] <= port_i[branch];
        branch_q[branch] <= port_q[branch];
      end
    end
  end

endmodule
