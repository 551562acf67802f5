// Beam partition: overlap-save filter of one beam on 256-point blocks of 192
// new samples. A fixed 768-cycle schedule loads each block from the input
// ring into the transform engine, runs the forward transform, the per-bin
// weights and the inverse transform, and streams the kept samples out two
// block periods after they came in. Every port is registered at the boundary.
module fde_beam
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic [BEAM_CHAINS-1:0] scan_in,
  output logic [BEAM_CHAINS-1:0] scan_out,

  // Frame
  input  logic                   frm_block,
  input  logic                   frm_capture,

  // Framed input stream, one sample every four cycles
  input  logic                   bin_valid,
  input  logic [15:0]            bin_i,
  input  logic [15:0]            bin_q,

  // Output stream
  output logic                   bout_valid,
  output logic [15:0]            bout_i,
  output logic [15:0]            bout_q,

  // Weight writes, two weights a word
  input  logic                   wt_valid,
  input  logic [6:0]             wt_addr,
  input  logic [63:0]            wt_data,

  // Captured spectrum reads
  input  logic                   sp_rd,
  input  logic [6:0]             sp_addr,
  output logic [63:0]            sp_data,

  // Status
  output logic                   sts_init_done
);

  // Port input registers. The partition runs on this registered reset.
  logic        reset_n;
  logic        frm_block_q;
  logic        frm_capture_q;
  logic        bin_valid_q;
  logic [15:0] bin_i_q;
  logic [15:0] bin_q_q;
  logic        wt_valid_q;
  logic [6:0]  wt_addr_q;
  logic [63:0] wt_data_q;
  logic        sp_rd_q;
  logic [6:0]  sp_addr_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frm_block_q <= 1'b0;
      frm_capture_q <= 1'b0;
      bin_valid_q <= 1'b0;
      wt_valid_q <= 1'b0;
      sp_rd_q <= 1'b0;
    end else begin
      frm_block_q <= frm_block;
      frm_capture_q <= frm_capture;
      bin_valid_q <= bin_valid;
      wt_valid_q <= wt_valid;
      sp_rd_q <= sp_rd;
    end
  end

  always_ff @(posedge clk) begin
    bin_i_q <= bin_i;
    bin_q_q <= bin_q;
    wt_addr_q <= wt_addr;
    wt_data_q <= wt_data;
    sp_addr_q <= sp_addr;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Initialization
  logic       init_write;
  logic [6:0] init_addr;

  fde_beam_init u_init (
    .clk        (clk),
    .rst_n      (reset_n),
    .init_write (init_write),
    .init_addr  (init_addr),
    .init_done  (sts_init_done)
  );

  // Sequencer
  logic [9:0] cycle;
  logic       framed;
  logic [2:0] ring_base;
  logic       capture_block;
  logic       cmd_start;
  logic [1:0] cmd_stage;
  logic       cmd_inverse;
  logic       cmd_half;
  logic       cmd_read_set;
  logic       cmd_write;
  logic [1:0] cmd_products;
  logic       busy;

  // Engine ports
  logic [3:0]               load_valid;
  logic [3:0][7:0]          load_point;
  logic [3:0][2*DATA_W-1:0] load_data;
  logic [3:0][2*COEF_W-1:0] coef_a;
  logic                     pre_valid;
  logic [5:0]               pre_butterfly;
  logic [3:0][2*DATA_W-1:0] pre_data;
  logic                     out_valid;
  logic [5:0]               out_butterfly;
  logic [3:0][2*DATA_W-1:0] out_data;

  fde_beam_seq u_seq (
    .clk           (clk),
    .rst_n         (reset_n),
    .frm_block     (frm_block_q),
    .frm_capture   (frm_capture_q),
    .cycle         (cycle),
    .framed        (framed),
    .ring_base     (ring_base),
    .capture_block (capture_block),
    .cmd_start     (cmd_start),
    .cmd_stage     (cmd_stage),
    .cmd_inverse   (cmd_inverse),
    .cmd_half      (cmd_half),
    .cmd_read_set  (cmd_read_set),
    .cmd_write     (cmd_write),
    .cmd_products  (cmd_products),
    .pre_valid     (pre_valid),
    .pre_butterfly (pre_butterfly),
    .out_valid     (out_valid),
    .out_butterfly (out_butterfly)
  );

  // Input ring and block loader
  fde_beam_ring u_ring (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .init_write   (init_write),
    .init_addr    (init_addr),
    .cycle        (cycle),
    .framed       (framed),
    .ring_base    (ring_base),
    .sample_valid (bin_valid_q),
    .sample_i     (bin_i_q),
    .sample_q     (bin_q_q),
    .load_valid   (load_valid),
    .load_point   (load_point),
    .load_data    (load_data)
  );

  // Transform engine. The beam always scales, loads into set A and takes one
  // product a bin in the last forward stage.
  fde_xform u_xform (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cmd_start     (cmd_start),
    .cmd_stage     (cmd_stage),
    .cmd_inverse   (cmd_inverse),
    .cmd_scale     (1'b1),
    .cmd_half      (cmd_half),
    .cmd_read_set  (cmd_read_set),
    .cmd_write     (cmd_write),
    .cmd_zero_low  (1'b0),
    .cmd_products  (cmd_products),
    .busy          (busy),
    .load_valid    (load_valid),
    .load_set      (1'b0),
    .load_point    (load_point),
    .load_data     (load_data),
    .coef_a        (coef_a),
    .coef_b        ('0),
    .pre_valid     (pre_valid),
    .pre_butterfly (pre_butterfly),
    .pre_data      (pre_data),
    .out_valid     (out_valid),
    .out_butterfly (out_butterfly),
    .out_data      (out_data)
  );

  // Weight memory
  fde_beam_weights u_weights (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .init_write (init_write),
    .init_addr  (init_addr),
    .cycle      (cycle),
    .framed     (framed),
    .wt_valid   (wt_valid_q),
    .wt_addr    (wt_addr_q),
    .wt_data    (wt_data_q),
    .coef_a     (coef_a)
  );

  // Capture memory
  logic products_start;

  assign products_start = cmd_start & ~cmd_inverse & (cmd_stage == 2'd3);

  fde_beam_capture u_capture (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .products_start (products_start),
    .capture_block  (capture_block),
    .pre_valid      (pre_valid),
    .pre_butterfly  (pre_butterfly),
    .pre_data       (pre_data),
    .sp_read        (sp_rd_q),
    .sp_addr        (sp_addr_q),
    .sp_data        (sp_data)
  );

  // Output memory and streamer
  logic tail_start;

  assign tail_start = cmd_start & cmd_inverse & (cmd_stage == 2'd3);

  fde_beam_out u_out (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .init_write    (init_write),
    .init_addr     (init_addr),
    .cycle         (cycle),
    .framed        (framed),
    .tail_start    (tail_start),
    .out_valid     (out_valid),
    .out_butterfly (out_butterfly),
    .out_data      (out_data),
    .bout_valid    (bout_valid),
    .bout_i        (bout_i),
    .bout_q        (bout_q)
  );

endmodule
