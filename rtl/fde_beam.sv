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

endmodule
