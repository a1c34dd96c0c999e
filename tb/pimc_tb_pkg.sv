// Testbench package

package pimc_tb_pkg;

  // global registers
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONFIG_ADDR = 12'h004;
  localparam logic [11:0] BRANCH_ENABLE_ADDR = 12'h008;
  localparam logic [11:0] RESET_DONE_ADDR = 12'h00C;
  localparam logic [11:0] SCRATCH_ADDR = 12'h010;
  localparam logic [11:0] GATE_STATUS_ADDR = 12'h014;
  localparam logic [11:0] DIV_COUNT_ADDR = 12'h018;

  // branch window offsets
  localparam logic [11:0] CTRL = 12'h00;
  localparam logic [11:0] DIAG_LOAD = 12'h04;
  localparam logic [11:0] COEF_APPLY = 12'h08;
  localparam logic [11:0] STATUS = 12'h0C;
  localparam logic [11:0] MISMATCH_COUNT = 12'h10;
  localparam logic [11:0] EARLY_COUNT = 12'h14;
  localparam logic [11:0] DISCARD_COUNT = 12'h18;
  localparam logic [11:0] HANDOVER_COUNT = 12'h1C;
  localparam logic [11:0] DIVERR_COUNT = 12'h20;
  localparam logic [11:0] SOLVE_COUNT = 12'h24;
  localparam logic [11:0] STAGE_I = 12'h40;
  localparam logic [11:0] STAGE_Q = 12'h44;
  localparam logic [11:0] ACTIVE_I = 12'hA0;
  localparam logic [11:0] ACTIVE_Q = 12'hA4;

  localparam logic [31:0] ID_VALUE = 32'h50494D43;
  localparam logic [31:0] CTRL_RESET = 32'h00000480;
  localparam logic [31:0] DIAG_LOAD_RESET = 32'h00000010;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // RX pin to cancel pin, in core cycles
  localparam int FIXED_LATENCY = 22;
  localparam int LATENCY_LIMIT = 30;

  // minimum reset length in core cycles
  localparam int RESET_CYCLES = 32;

  // correlator matrix shift and the block exponent of block 0
  localparam int MATRIX_SHIFT = 3;
  localparam int FIRST_EXPONENT = -3;

  function automatic logic [11:0] branch_address(input int branch, input logic [11:0] offset);
    return 12'h400 + 12'(branch * 12'h100) + offset;
  endfunction

  function automatic logic [11:0] coef_address(input int branch, input logic [11:0] set_base,
                                               input int tap);
    return branch_address(branch, set_base + 12'(8 * tap));
  endfunction

  // branch windows span 0x400 to 0xBFF
  function automatic bit is_branch_address(input logic [11:0] address);
    return address >= 12'h400 && address < 12'hC00;
  endfunction

  function automatic logic [31:0] sign_extend_coef(input logic [31:0] value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  // Generate pseudo-random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Compute the four basis kernels of one sample
  function automatic logic [143:0] basis_kernels(input longint a_i, input longint a_q,
                                                 input longint b_i, input longint b_q);
    longint ma;
    longint mb;
    longint maa;
    longint mab;
    logic [143:0] packed_kernels;
    ma = (a_i * a_i + a_q * a_q) >>> 15;
    mb = (b_i * b_i + b_q * b_q) >>> 15;
    maa = (ma * ma) >>> 15;
    mab = (ma * mb) >>> 15;
    packed_kernels[17:0] = 18'((a_i * ma) >>> 16);
    packed_kernels[35:18] = 18'((a_q * ma) >>> 16);
    packed_kernels[53:36] = 18'((a_i * mb) >>> 16);
    packed_kernels[71:54] = 18'((a_q * mb) >>> 16);
    packed_kernels[89:72] = 18'((a_i * maa) >>> 16);
    packed_kernels[107:90] = 18'((a_q * maa) >>> 16);
    packed_kernels[125:108] = 18'((a_i * mab) >>> 16);
    packed_kernels[143:126] = 18'((a_q * mab) >>> 16);
    return packed_kernels;
  endfunction

  function automatic longint field18(input logic [143:0] packed_kernels, input int index);
    logic signed [17:0] part;
    part = packed_kernels[18 * index +: 18];
    return longint'(part);
  endfunction

  // Cancel one sample from the kernels at taps n, n-1 and n-2
  function automatic logic [31:0] cancel_sample(input logic [143:0] tap0, input logic [143:0] tap1,
                                                input logic [143:0] tap2,
                                                input logic [431:0] coefs,
                                                input longint y_i, input longint y_q);
    longint sum_i;
    longint sum_q;
    longint x_i;
    longint x_q;
    longint c_i;
    longint c_q;
    logic [143:0] taps [3];
    logic signed [17:0] part;
    int kernel;
    taps[0] = tap0;
    taps[1] = tap1;
    taps[2] = tap2;
    sum_i = 0;
    sum_q = 0;
    for (int term = 0; term < 12; term++) begin
      kernel = term % 4;
      x_i = field18(taps[term / 4], 2 * kernel);
      x_q = field18(taps[term / 4], 2 * kernel + 1);
      part = coefs[36 * term +: 18];
      c_i = longint'(part);
      part = coefs[36 * term + 18 +: 18];
      c_q = longint'(part);
      sum_i += c_i * x_i - c_q * x_q;
      sum_q += c_i * x_q + c_q * x_i;
    end
    return {16'(saturate16(y_i - ((sum_i + 32768) >>> 16))),
            16'(saturate16(y_q - ((sum_q + 32768) >>> 16)))};
  endfunction

endpackage
