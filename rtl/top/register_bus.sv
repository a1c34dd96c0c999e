// Register bus

module register_bus (
  input  logic             clk,
  input  logic             axi_hold,
  input  logic             axi_second_cycle,
  input  logic [3:0]       pair_reset,

  input  logic             request,
  input  logic [2:0]       request_branch,
  input  logic             request_write,
  input  logic [5:0]       request_offset,
  input  logic [31:0]      request_wdata,
  input  logic             reply_wanted,
  output logic             reply_valid,
  output logic             reply_error,
  output logic [31:0]      reply_rdata,

  input  logic [7:0]       branch_enable_register,
  output logic [7:0]       branch_enable,
  input  logic [7:0]       gate_enable,
  output logic [7:0]       gate_status,
  output logic [7:0]       reset_done_status,
  output logic [7:0]       access_pending,

  output logic [7:0]       reg_req,
  output logic [3:0]       pair_we,
  output logic [3:0][5:0]  pair_addr,
  output logic [3:0][31:0] pair_wdata,
  input  logic [7:0]       reg_ack,
  input  logic [7:0][31:0] reg_rdata,
  input  logic [7:0]       reset_done
);

  logic             east_reset;
  logic             first_cycle;
  logic             axi_hold_east;
  logic             accept;
  logic             branch_ready;
  logic             issue;
  logic [7:0]       issue_strobe;
  logic             issue_write;
  logic [5:0]       issue_offset;
  logic [31:0]      issue_wdata;
  logic             outstanding;
  logic             complete_ok;
  logic             complete_reset;
  logic             complete_refused;
  logic             completion;
  logic             completion_error;
  logic [31:0]      completion_rdata;
  logic             mid_edge;
  logic             result_ready;
  logic             result_error;
  logic [31:0]      result_rdata;
  logic [3:0][7:0]  reach;
  logic [3:0][7:0]  local_mask;
  logic [7:0]       local_incoming;
  logic [7:0]       pair_reset_bits;
  logic [3:0][7:0]  incoming;
  logic [3:0][7:0]  station_strobe;
  logic [7:0]       strobe_waiting;
  logic [3:0]       return_valid;
  logic [3:0][31:0] return_rdata;
  logic [3:0]       local_ack;
  logic [3:0]       return_load;
  logic [3:1][7:0]  done_next;
  logic [3:1][7:0]  gate_next;
  logic [3:1][7:0]  done_station;
  logic [3:1][7:0]  gate_station;
  logic [3:0][7:0]  enable_next;
  logic [3:0][7:0]  enable_station;

  assign east_reset = pair_reset[3];

  // Retime the AXI phase and hold-off at the east end
  always_ff @(posedge clk) begin
    first_cycle <= axi_second_cycle;
    axi_hold_east <= axi_hold;
  end

  // Take a request in the first core cycle of its AXI cycle only
  assign accept = request & first_cycle & ~axi_hold_east;
  assign branch_ready = ~east_reset & reset_done_status[request_branch];
  assign issue = accept & branch_ready;

  always_ff @(posedge clk) begin
    if (issue)
      issue_strobe <= 8'd1 << request_branch;
    else
      issue_strobe <= 8'd0;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_write <= request_write;
      issue_offset <= request_offset;
      issue_wdata <= request_wdata;
    end
  end

  // Track the access
  assign complete_ok = outstanding & return_valid[3];
  assign complete_reset = outstanding & east_reset;
  assign complete_refused = accept & ~branch_ready;
  assign completion = complete_ok | complete_reset | complete_refused;
  assign mid_edge = first_cycle;

  always_ff @(posedge clk) begin
    if (axi_hold_east)
      outstanding <= 1'b0;
    else if (issue)
      outstanding <= 1'b1;
    else if (complete_ok || complete_reset)
      outstanding <= 1'b0;
  end

  // Hand the reply to the AXI side at the middle edge of an AXI cycle
  // A reply that changed at a clk_axi edge would race the clk_axi flops in zero-delay
  // simulation, so a completion at a clk_axi edge waits one core cycle in result_ready.
  always_ff @(posedge clk) begin
    if (axi_hold_east) begin
      result_ready <= 1'b0;
      reply_valid <= 1'b0;
    end else if (mid_edge) begin
      result_ready <= 1'b0;
      if (reply_valid)
        reply_valid <= reply_wanted;
      else
        reply_valid <= result_ready | completion;
    end else if (completion) begin
      result_ready <= 1'b1;
    end
  end

  always_comb begin
    if (complete_ok && !complete_reset) begin
      completion_error = 1'b0;
      completion_rdata = return_rdata[3];
    end else begin
      completion_error = 1'b1;
      completion_rdata = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (completion && !mid_edge) begin
      result_error <= completion_error;
      result_rdata <= completion_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (mid_edge && !reply_valid) begin
      if (result_ready) begin
        reply_error <= result_error;
        reply_rdata <= result_rdata;
      end else if (completion) begin
        reply_error <= completion_error;
        reply_rdata <= completion_rdata;
      end
    end
  end

  // Strobe stations, one per branch pair, east to west
  assign pair_reset_bits = {{2{pair_reset[3]}}, {2{pair_reset[2]}}, {2{pair_reset[1]}}, {2{pair_reset[0]}}};

  always_comb begin
    local_incoming = 8'd0;
    reg_req = 8'd0;
    for (int pair = 0; pair < 4; pair++) begin
      reach[pair] = 8'hFF >> (6 - 2 * pair);
      local_mask[pair] = 8'b11 << (2 * pair);
      if (pair == 3)
        incoming[pair] = issue_strobe;
      else
        incoming[pair] = station_strobe[pair + 1] & reach[pair];
      local_incoming = local_incoming | (incoming[pair] & local_mask[pair]);
      reg_req = reg_req | (station_strobe[pair] & local_mask[pair]);
    end
  end

  assign access_pending = local_incoming | strobe_waiting;

  // Hold a strobe that finds its gate closed until the gate has opened
  always_ff @(posedge clk) begin
    strobe_waiting <= access_pending & ~gate_enable & ~pair_reset_bits;
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (pair_reset[pair])
        station_strobe[pair] <= 8'd0;
      else
        station_strobe[pair] <= (incoming[pair] & ~local_mask[pair]) | (access_pending & gate_enable & local_mask[pair]);
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (|incoming[pair]) begin
        if (pair == 3) begin
          pair_we[pair] <= issue_write;
          pair_addr[pair] <= issue_offset;
          pair_wdata[pair] <= issue_wdata;
        end else begin
          pair_we[pair] <= pair_we[pair + 1];
          pair_addr[pair] <= pair_addr[pair + 1];
          pair_wdata[pair] <= pair_wdata[pair + 1];
        end
      end
    end
  end

  // Reply stations, west to east
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      local_ack[pair] = reg_ack[2 * pair] | reg_ack[2 * pair + 1];
      if (pair == 0)
        return_load[pair] = local_ack[pair];
      else
        return_load[pair] = local_ack[pair] | return_valid[pair - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (pair_reset[pair])
        return_valid[pair] <= 1'b0;
      else
        return_valid[pair] <= return_load[pair];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (return_load[pair]) begin
        if (reg_ack[2 * pair])
          return_rdata[pair] <= reg_rdata[2 * pair];
        else if (reg_ack[2 * pair + 1])
          return_rdata[pair] <= reg_rdata[2 * pair + 1];
        else if (pair != 0)
          return_rdata[pair] <= return_rdata[pair - 1];
      end
    end
  end

  // Status stations, west to east
  // Pair 0 has none. Its pins reach the pair 1 station directly.
  always_comb begin
    for (int pair = 1; pair < 4; pair++) begin
      if (pair == 1) begin
        done_next[pair] = reset_done & 8'h0F;
        gate_next[pair] = gate_enable & 8'h0F;
      end else begin
        done_next[pair] = (reset_done & local_mask[pair]) | done_station[pair - 1];
        gate_next[pair] = (gate_enable & local_mask[pair]) | gate_station[pair - 1];
      end
    end
  end

  // Load status only when it changes, so that the stations hold in idle
  always_ff @(posedge clk) begin
    for (int pair = 1; pair < 4; pair++) begin
      if (pair_reset[pair])
        done_station[pair] <= 8'd0;
      else if (done_station[pair] != done_next[pair])
        done_station[pair] <= done_next[pair];
      if (pair_reset[pair] || gate_station[pair] != gate_next[pair])
        gate_station[pair] <= gate_next[pair];
    end
  end

  assign reset_done_status = done_station[3];
  assign gate_status = gate_station[3];

  // Branch enable stations, east to west
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (pair == 3)
        enable_next[pair] = branch_enable_register;
      else
        enable_next[pair] = enable_station[pair + 1] & reach[pair];
    end
  end

  // Track the register through the AXI hold-off as well, because it is only known
  // once the AXI reset has cleared it
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (pair_reset[pair] || axi_hold_east || enable_station[pair] != enable_next[pair])
        enable_station[pair] <= enable_next[pair];
    end
  end

  always_comb begin
    branch_enable = 8'd0;
    for (int pair = 0; pair < 4; pair++) begin
      branch_enable = branch_enable | (enable_station[pair] & local_mask[pair]);
    end
  end

endmodule
