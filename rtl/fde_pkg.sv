package fde_pkg;

  // Sizing
  localparam int COEF_W = 16;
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

  // Beam engine schedule, local cycles after the block strobe
  localparam int BEAM_FWD4_START = 352;
  localparam int BEAM_WEIGHT_BUSY_FIRST = 352;
  localparam int BEAM_WEIGHT_BUSY_LAST = 479;
  localparam int BEAM_CAPTURE_BUSY_FIRST = 358;
  localparam int BEAM_CAPTURE_BUSY_LAST = 485;
  localparam int BEAM_OUT_LOCAL = 18;

  // Fixed pipeline depths between partitions, counted register to register
  localparam int FRM_PIPE = 2;
  localparam int WT_PIPE = 2;
  localparam int SP_ROUND_TRIP = 6;

  // Engine timing, cycles after the cycle in which cmd_start is sampled
  localparam int XFORM_STAGE_CYCLES = 72;
  localparam int XFORM_HALF_STAGE_CYCLES = 136;
  localparam int XFORM_COEF_A_LATENCY = 4;
  localparam int XFORM_COEF_B_LATENCY = 7;
  localparam int XFORM_PRE_LATENCY = 5;
  localparam int XFORM_OUT_LATENCY = 11;

  // Adaptation arithmetic
  localparam int STEP_W = 16;
  localparam int STEP_FRAC = 14;
  localparam logic [3:0] GRAD_SCALE = 4'b1100;

  // Adaptation update schedule. u counts cycles from the cycle in which
  // err_last is seen at the partition's input register (u = 0). Stage
  // entries are the cycle in which cmd_start is at the engine, memory
  // entries the cycle in which the access is at the memory pins.
  localparam int ADAPT_LOAD_SET = 0;
  localparam int ADAPT_LOAD_SETTLE = 4;
  localparam int UPDATE_LOAD_FIRST = 2;
  localparam int UPDATE_LOAD_LAST = UPDATE_LOAD_FIRST + 3 + NEW_SAMPLES / 2 - 1;
  localparam int UPDATE_ERROR_FWD = UPDATE_LOAD_LAST + ADAPT_LOAD_SETTLE;
  localparam int UPDATE_PRODUCTS = UPDATE_ERROR_FWD + 3 * XFORM_STAGE_CYCLES;
  localparam int UPDATE_SPEC_FIRST = UPDATE_PRODUCTS + XFORM_COEF_A_LATENCY - SP_ROUND_TRIP - 3;
  localparam int UPDATE_CHAN_FIRST = UPDATE_PRODUCTS + XFORM_COEF_B_LATENCY - 3;
  localparam int UPDATE_GRAD_INV = UPDATE_PRODUCTS + XFORM_HALF_STAGE_CYCLES;
  localparam int UPDATE_TAPS = UPDATE_GRAD_INV + 3 * XFORM_STAGE_CYCLES;
  localparam int UPDATE_TAP64_READ = UPDATE_TAPS + XFORM_OUT_LATENCY - 1;
  localparam int UPDATE_TAP_READ = UPDATE_TAPS + XFORM_OUT_LATENCY + 1;
  localparam int UPDATE_TAP_WRITE = UPDATE_TAPS + XFORM_OUT_LATENCY + 4;
  localparam int UPDATE_TAP64_WRITE = UPDATE_TAP_WRITE + 2 * (TAPS - 1);
  localparam int UPDATE_TAP_LOAD_LAST = UPDATE_TAP_WRITE + 2 * (TAPS - 2) + 1;
  localparam int UPDATE_TAPS_FWD = UPDATE_TAP_LOAD_LAST + ADAPT_LOAD_SETTLE;
  localparam int UPDATE_SEND = UPDATE_TAPS_FWD + 3 * XFORM_STAGE_CYCLES;

  // Weight send, cycles after the send stage's cmd_start, and the local
  // cycles in which that cmd_start is held back so that every word reaches
  // the beam outside its weight-memory busy window
  localparam int UPDATE_WEIGHT_FIRST = XFORM_OUT_LATENCY + 2;
  localparam int UPDATE_DONE = UPDATE_WEIGHT_FIRST + POINTS / 2;
  localparam int ADAPT_SEND_LAND = UPDATE_WEIGHT_FIRST + WT_PIPE;
  localparam int UPDATE_SEND_HOLD_FIRST = (BEAM_WEIGHT_BUSY_FIRST - ADAPT_SEND_LAND - POINTS / 2 + 1 + 2 * BLOCK_CYCLES) % BLOCK_CYCLES;
  localparam int UPDATE_SEND_HOLD_LAST = (BEAM_WEIGHT_BUSY_LAST - ADAPT_SEND_LAND + 2 * BLOCK_CYCLES) % BLOCK_CYCLES;
  localparam int UPDATE_SEND_WAIT_MAX = (UPDATE_SEND_HOLD_LAST - UPDATE_SEND_HOLD_FIRST + BLOCK_CYCLES) % BLOCK_CYCLES + 1;
  localparam int UPDATE_END_MAX = UPDATE_SEND + UPDATE_SEND_WAIT_MAX + UPDATE_DONE;

  // Top frame, frame cycles after the frame timer's block start
  localparam int FRAME_SLOT_PHASE = (FRM_PIPE + 3) % 4;
  localparam int TOP_OUT_FIRST = FRM_PIPE + 2 * BLOCK_CYCLES + BEAM_OUT_LOCAL + 1;
  localparam int TOP_WINDOW_FIRST = TOP_OUT_FIRST + (FRAME_SLOT_PHASE - TOP_OUT_FIRST % 4 + 4) % 4;
  localparam int LATENCY_CYCLES = 2 * BLOCK_CYCLES + BEAM_OUT_LOCAL + 4;
  localparam int CAPTURE_BLOCKS = 8;
  localparam int REF_SEGMENTS = 5;
  localparam int ALIGN_W = 9;

endpackage
