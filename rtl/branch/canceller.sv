// RX delay line and canceller

module canceller (
  input  logic        clk,
  input  logic        reset,

  // registered RX port
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        sample_early,

  // estimate of the latest normal sample
  input  logic [23:0] estimate_i,
  input  logic [23:0] estimate_q,

  // y at the basis stage, for the correlator
  output logic [15:0] tap_i,
  output logic [15:0] tap_q,

  output logic        cancel_valid,
  output logic [15:0] cancel_i,
  output logic [15:0] cancel_q,

  output logic        busy
);

  // Stage k of the line holds a sample k + 2 cycles after it was at the
  // partition pins. The estimate of a normal sample is ready at stage 13 and
  // stays until the next normal sample's estimate, at least 17 cycles later.
  // The difference is registered at the end of the line and saturated in the
  // next cycle.
  localparam int DEPTH = 14;
  localparam int TAP_STAGE = 6;

  logic [15:0]      line_i [DEPTH];
  logic [15:0]      line_q [DEPTH];
  logic [DEPTH-1:0] line_early;
  logic [DEPTH-1:0] line_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DEPTH-2:0], rx_valid};
    end
  end

  // shift each sample with its own valid
  always_ff @(posedge clk) begin
    if (rx_valid) begin
      line_i[0] <= rx_i;
      line_q[0] <= rx_q;
      line_early[0] <= sample_early;
    end
    for (int stage = 1; stage < DEPTH; stage++) begin
      if (line_valid[stage - 1]) begin
        line_i[stage] <= line_i[stage - 1];
        line_q[stage] <= line_q[stage - 1];
        line_early[stage] <= line_early[stage - 1];
      end
    end
  end

  assign tap_i = line_i[TAP_STAGE];
  assign tap_q = line_q[TAP_STAGE];

  // subtract
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [23:0] used_i;
  logic signed [23:0] used_q;
  logic signed [24:0] difference_i;
  logic signed [24:0] difference_q;
  logic               difference_valid;

  assign y_i = line_i[DEPTH - 1];
  assign y_q = line_q[DEPTH - 1];
  assign used_i = line_early[DEPTH - 1] ? 24'sd0 : estimate_i;
  assign used_q = line_early[DEPTH - 1] ? 24'sd0 : estimate_q;

  always_ff @(posedge clk) begin
    if (line_valid[DEPTH - 1]) begin
      difference_i <= 25'(y_i) - 25'(used_i);
      difference_q <= 25'(y_q) - 25'(used_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= line_valid[DEPTH - 1];
    end
  end

  // saturate
  function automatic logic [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7FFF;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      cancel_i <= saturate16(difference_i);
      cancel_q <= saturate16(difference_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= difference_valid;
    end
  end

  assign busy = (|line_valid) | difference_valid | cancel_valid;

endmodule
