// Hodder-PIMC package

package pimc_pkg;

  // correlator cells per branch (1 or 2)
  localparam int MAC_CELLS = 1;

  localparam int BRANCHES = 8;
  localparam int TAPS = 12;
  localparam int KERNELS = 4;
  localparam int SAMPLE_BITS = 16;
  localparam int BASIS_BITS = 18;
  localparam int COEF_BITS = 18;

  // correlator takes every fourth sample with two cells, every eighth with one
  localparam int DECIMATION = (MAC_CELLS == 2) ? 4 : 8;

  // correlator product shifts, rounded half up, before the block exponent
  localparam int MATRIX_SHIFT = 3;
  localparam int VECTOR_SHIFT = 4;

  // block exponent range, the peak bit that it aims at, and how many bits below that bit a
  // block's largest word may lie before a block summed above EXPONENT_MIN is not solved
  localparam int EXPONENT_MIN = -3;
  localparam int EXPONENT_MAX = 8;
  localparam int EXPONENT_TARGET = 26;
  localparam int EXPONENT_SLACK = 4;

endpackage
