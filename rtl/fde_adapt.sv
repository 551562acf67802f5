module fde_adapt
  import fde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Scan
  input  logic                    scan_en,
  input  logic [ADAPT_CHAINS-1:0] scan_in,
  output logic [ADAPT_CHAINS-1:0] scan_out,

  // Frame and register values
  input  logic                    frm_block,
  input  logic [STEP_W-1:0]       cfg_step,

  // Error stream of one capture window
  input  logic                    err_valid,
  input  logic [15:0]             err_i,
  input  logic [15:0]             err_q,
  input  logic                    err_last,
  input  logic [1:0]              err_beam,
  input  logic                    err_run,

  // Channel-estimate writes
  input  logic                    ch_valid,
  input  logic [7:0]              ch_addr,
  input  logic [127:0]            ch_data,

  // Captured spectrum reads from the beams
  output logic                    sp_rd,
  output logic [1:0]              sp_beam,
  output logic [6:0]              sp_addr,
  input  logic [63:0]             sp_data,

  // Weight writes to the beams
  output logic                    wt_valid,
  output logic [1:0]              wt_beam,
  output logic [6:0]              wt_addr,
  output logic [63:0]             wt_data,

  // Status
  output logic                    sts_init_done,
  output logic                    sts_update_done,
  output logic [1:0]              sts_update_beam
);

  // The partition adapts the weights of one beam at a time. Each update
  // loads the error window into the transform engine, forms the gradient
  // with the beam's captured spectrum and the channel estimate, accumulates
  // it into the beam's 65 time-domain taps and sends the new weights to the
  // beam in its free window. Every port has its own register here.

  logic                     rst_n_q;
  logic                     frm_block_q;
  logic [STEP_W-1:0]        cfg_step_q;
  logic                     err_valid_q;
  logic [15:0]              err_i_q;
  logic [15:0]              err_q_q;
  logic                     err_last_q;
  logic [1:0]               err_beam_q;
  logic                     err_run_q;
  logic                     ch_valid_q;
  logic [7:0]               ch_addr_q;
  logic [127:0]             ch_data_q;
  logic [63:0]              sp_data_q;

  logic                     init_write;
  logic [7:0]               init_addr;
  logic                     init_done;

  logic [1:0]               beam;
  logic [STEP_W-1:0]        step;
  logic                     load_start;
  logic                     spectrum_start;
  logic                     chan_start;
  logic                     taps_start;
  logic                     send_start;

  logic                     cmd_start;
  logic [1:0]               cmd_stage;
  logic                     cmd_inverse;
  logic                     cmd_scale;
  logic                     cmd_half;
  logic                     cmd_read_set;
  logic                     cmd_write;
  logic                     cmd_zero_low;
  logic [1:0]               cmd_products;
  logic                     xform_busy;

  logic [3:0][2*COEF_W-1:0] coef_a;
  logic [3:0][2*COEF_W-1:0] coef_b;
  logic                     pre_valid;
  logic [5:0]               pre_butterfly;
  logic [3:0][2*DATA_W-1:0] pre_data;
  logic                     out_valid;
  logic [5:0]               out_butterfly;
  logic [3:0][2*DATA_W-1:0] out_data;

  logic [1:0]               error_load_valid;
  logic [1:0][7:0]          error_load_point;
  logic [1:0][2*DATA_W-1:0] error_load_data;
  logic [3:0]               tap_load_valid;
  logic [3:0][7:0]          tap_load_point;
  logic [3:0][2*DATA_W-1:0] tap_load_data;
  logic [3:0]               load_valid;
  logic [3:0][7:0]          load_point;
  logic [3:0][2*DATA_W-1:0] load_data;

  logic                     error_ce;
  logic                     error_we;
  logic [6:0]               error_addr;
  logic [63:0]              error_wdata;
  logic [63:0]              error_rdata;
  logic                     chan_ce;
  logic                     chan_we;
  logic [7:0]               chan_addr;
  logic [127:0]             chan_wdata;
  logic [127:0]             chan_rdata;
  logic [3:0]               taps_ce;
  logic                     taps_we;
  logic [6:0]               taps_addr;
  logic [2*ACC_W-1:0]       taps_wdata;
  logic [3:0][2*ACC_W-1:0]  taps_rdata;

  // Input registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      frm_block_q <= 1'b0;
      err_valid_q <= 1'b0;
      err_last_q <= 1'b0;
      ch_valid_q <= 1'b0;
    end else begin
      frm_block_q <= frm_block;
      err_valid_q <= err_valid;
      err_last_q <= err_last;
      ch_valid_q <= ch_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_step_q <= cfg_step;
    err_i_q <= err_i;
    err_q_q <= err_q;
    err_beam_q <= err_beam;
    err_run_q <= err_run;
    sp_data_q <= sp_data;
    ch_addr_q <= ch_addr;
    ch_data_q <= ch_data;
  end

  assign scan_out = '0;

  fde_adapt_init u_init (
    .clk   (clk),
    .rst_n (rst_n_q),
    .write (init_write),
    .addr  (init_addr),
    .done  (init_done)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sts_init_done <= 1'b0;
    end else begin
      sts_init_done <= init_done;
    end
  end

  fde_adapt_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .init_done      (init_done),
    .frm_block      (frm_block_q),
    .err_last       (err_valid_q & err_last_q),
    .err_run        (err_run_q),
    .err_beam       (err_beam_q),
    .cfg_step       (cfg_step_q),
    .beam           (beam),
    .step           (step),
    .load_start     (load_start),
    .spectrum_start (spectrum_start),
    .chan_start     (chan_start),
    .taps_start     (taps_start),
    .send_start     (send_start),
    .cmd_start      (cmd_start),
    .cmd_stage      (cmd_stage),
    .cmd_inverse    (cmd_inverse),
    .cmd_scale      (cmd_scale),
    .cmd_half       (cmd_half),
    .cmd_read_set   (cmd_read_set),
    .cmd_write      (cmd_write),
    .cmd_zero_low   (cmd_zero_low),
    .cmd_products   (cmd_products)
  );

  // Error memory and window load
  fde_adapt_error u_error (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .err_valid  (err_valid_q),
    .err_i      (err_i_q),
    .err_q      (err_q_q),
    .err_last   (err_last_q),
    .load_start (load_start),
    .mem_ce     (error_ce),
    .mem_we     (error_we),
    .mem_addr   (error_addr),
    .mem_wdata  (error_wdata),
    .mem_rdata  (error_rdata),
    .load_valid (error_load_valid),
    .load_point (error_load_point),
    .load_data  (error_load_data)
  );

  fde_sram_128x64 u_error_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (error_ce),
    .we      (error_we),
    .addr    (error_addr),
    .wdata   (error_wdata),
    .rdata   (error_rdata)
  );

  // Product coefficients
  fde_adapt_spectrum u_spectrum (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .start   (spectrum_start),
    .beam    (beam),
    .sp_rd   (sp_rd),
    .sp_beam (sp_beam),
    .sp_addr (sp_addr),
    .sp_data (sp_data_q),
    .coef_a  (coef_a)
  );

  fde_adapt_chan u_chan (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .init_write (init_write),
    .init_addr  (init_addr),
    .ch_valid   (ch_valid_q),
    .ch_addr    (ch_addr_q),
    .ch_data    (ch_data_q),
    .start      (chan_start),
    .beam       (beam),
    .mem_ce     (chan_ce),
    .mem_we     (chan_we),
    .mem_addr   (chan_addr),
    .mem_wdata  (chan_wdata),
    .mem_rdata  (chan_rdata),
    .coef_b     (coef_b)
  );

  fde_sram_256x128 u_chan_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chan_ce),
    .we      (chan_we),
    .addr    (chan_addr),
    .wdata   (chan_wdata),
    .rdata   (chan_rdata)
  );

  // Tap accumulation
  fde_adapt_taps u_accumulate (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .init_write (init_write),
    .init_addr  (init_addr),
    .start      (taps_start),
    .beam       (beam),
    .step       (step),
    .out_data   (out_data),
    .mem_ce     (taps_ce),
    .mem_we     (taps_we),
    .mem_addr   (taps_addr),
    .mem_wdata  (taps_wdata),
    .mem_rdata  (taps_rdata),
    .load_valid (tap_load_valid),
    .load_point (tap_load_point),
    .load_data  (tap_load_data)
  );

  fde_sram_256x34 u_taps0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (taps_ce[0]),
    .we      (taps_we),
    .addr    ({1'b0, taps_addr}),
    .wdata   (taps_wdata),
    .rdata   (taps_rdata[0])
  );

  fde_sram_256x34 u_taps1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (taps_ce[1]),
    .we      (taps_we),
    .addr    ({1'b0, taps_addr}),
    .wdata   (taps_wdata),
    .rdata   (taps_rdata[1])
  );

  fde_sram_256x34 u_taps2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (taps_ce[2]),
    .we      (taps_we),
    .addr    ({1'b0, taps_addr}),
    .wdata   (taps_wdata),
    .rdata   (taps_rdata[2])
  );

  fde_sram_256x34 u_taps3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (taps_ce[3]),
    .we      (taps_we),
    .addr    ({1'b0, taps_addr}),
    .wdata   (taps_wdata),
    .rdata   (taps_rdata[3])
  );

  // Load port: the error load and the tap writes never overlap in time
  always_comb begin
    load_valid = tap_load_valid;
    load_point = tap_load_point;
    load_data = tap_load_data;
    for (int lane = 0; lane < 2; lane++) begin
      if (error_load_valid[lane]) begin
        load_valid[lane] = 1'b1;
        load_point[lane] = error_load_point[lane];
        load_data[lane] = error_load_data[lane];
      end
    end
  end

  fde_xform u_xform (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .cmd_start     (cmd_start),
    .cmd_stage     (cmd_stage),
    .cmd_inverse   (cmd_inverse),
    .cmd_scale     (cmd_scale),
    .cmd_half      (cmd_half),
    .cmd_read_set  (cmd_read_set),
    .cmd_write     (cmd_write),
    .cmd_zero_low  (cmd_zero_low),
    .cmd_products  (cmd_products),
    .busy          (xform_busy),
    .load_valid    (load_valid),
    .load_set      (ADAPT_LOAD_SET[0]),
    .load_point    (load_point),
    .load_data     (load_data),
    .coef_a        (coef_a),
    .coef_b        (coef_b),
    .pre_valid     (pre_valid),
    .pre_butterfly (pre_butterfly),
    .pre_data      (pre_data),
    .out_valid     (out_valid),
    .out_butterfly (out_butterfly),
    .out_data      (out_data)
  );

  // Weights and update status
  fde_adapt_send u_send (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .start         (send_start),
    .beam          (beam),
    .out_valid     (out_valid),
    .out_butterfly (out_butterfly),
    .out_data      (out_data),
    .wt_valid      (wt_valid),
    .wt_beam       (wt_beam),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .done          (sts_update_done),
    .done_beam     (sts_update_beam)
  );

endmodule
