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

endmodule
