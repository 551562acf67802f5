package fde_pkg;

  // Sizing
  localparam int COEF_W = 14;
  localparam int DATA_W = 14;
  localparam int SAMPLE_W = 16;
  localparam int ACC_W = 17;

  // Framing
  localparam int BLOCK_CYCLES = 768;
  localparam int POINTS = 256;
  localparam int NEW_SAMPLES = 192;
  localparam int OLD_SAMPLES = 64;
  localparam int TAPS = 65;

  // Scan chains declared on each level
  localparam int BEAM_CHAINS = 8;
  localparam int ADAPT_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * BEAM_CHAINS + ADAPT_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // Beam engine schedule, cycles after the local block strobe
  localparam int BEAM_FWD4_START = 352;
  localparam int BEAM_WEIGHT_BUSY_FIRST = 340;
  localparam int BEAM_WEIGHT_BUSY_LAST = 500;

  // Fixed pipeline depths between partitions, counted register to register
  localparam int FRM_PIPE = 2;
  localparam int WT_PIPE = 3;
  localparam int SP_ROUND_TRIP = 8;

  // Engine timing, cycles after the cycle in which cmd_start is sampled
  localparam int XFORM_STAGE_CYCLES = 72;
  localparam int XFORM_HALF_STAGE_CYCLES = 136;
  localparam int XFORM_COEF_A_LATENCY = 6;
  localparam int XFORM_COEF_B_LATENCY = 10;
  localparam int XFORM_PRE_LATENCY = 5;
  localparam int XFORM_OUT_LATENCY = 9;

  // Adaptation arithmetic
  localparam int STEP_W = 16;
  localparam int STEP_FRAC = 12;
  localparam logic [3:0] GRAD_SCALE = 4'b1111;

endpackage
