// TX distribution

module tx_distribution (
  input  logic             clk,
  input  logic [3:0]       pair_reset,
  input  logic [127:0]     tx_i,
  input  logic [127:0]     tx_q,
  input  logic [7:0]       tx_valid,
  input  logic [7:0]       branch_accept,
  output logic [7:0]       sample_arriving,
  output logic [7:0][15:0] own_i,
  output logic [7:0][15:0] own_q,
  output logic [7:0]       own_valid,
  output logic [7:0][15:0] partner_i,
  output logic [7:0][15:0] partner_q,
  output logic [7:0]       partner_valid
);

  logic [7:0]       port_valid;
  logic [7:0][15:0] port_i;
  logic [7:0][15:0] port_q;
  logic [7:0]       own_load;
  logic [7:0]       partner_load;

  // Port registers
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      if (pair_reset[stream / 2])
        port_valid[stream] <= 1'b0;
      else
        port_valid[stream] <= tx_valid[stream];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      if (tx_valid[stream]) begin
        port_i[stream] <= tx_i[16 * stream +: 16];
        port_q[stream] <= tx_q[16 * stream +: 16];
      end
    end
  end

  // Stream k goes to branch k as own and to branch k xor 1 as partner
  always_comb begin
    for (int branch = 0; branch < 8; branch++) begin
      own_load[branch] = port_valid[branch] & branch_accept[branch];
      partner_load[branch] = port_valid[branch ^ 1] & branch_accept[branch];
    end
  end

  assign sample_arriving = own_load | partner_load;

  // Own and partner stations
  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (pair_reset[branch / 2]) begin
        own_valid[branch] <= 1'b0;
        partner_valid[branch] <= 1'b0;
      end else begin
        own_valid[branch] <= own_load[branch];
        partner_valid[branch] <= partner_load[branch];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      if (own_load[branch]) begin
        own_i[branch] <= port_i[branch];
        own_q[branch] <= port_q[branch];
      end
      if (partner_load[branch]) begin
        partner_i[branch] <= port_i[branch ^ 1];
        partner_q[branch] <= port_q[branch ^ 1];
      end
    end
  end

endmodule
