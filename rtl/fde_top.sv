module fde_top
  import fde_pkg::*;
(
  // Sample clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // AHB-Lite on the fabric clock
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Beam 0 streams
  input  logic                   bin0_valid,
  input  logic [15:0]            bin0_i,
  input  logic [15:0]            bin0_q,
  output logic                   bout0_valid,
  output logic [15:0]            bout0_i,
  output logic [15:0]            bout0_q,

  // Beam 1 streams
  input  logic                   bin1_valid,
  input  logic [15:0]            bin1_i,
  input  logic [15:0]            bin1_q,
  output logic                   bout1_valid,
  output logic [15:0]            bout1_i,
  output logic [15:0]            bout1_q,

  // Beam 2 streams
  input  logic                   bin2_valid,
  input  logic [15:0]            bin2_i,
  input  logic [15:0]            bin2_q,
  output logic                   bout2_valid,
  output logic [15:0]            bout2_i,
  output logic [15:0]            bout2_q,

  // Beam 3 streams
  input  logic                   bin3_valid,
  input  logic [15:0]            bin3_i,
  input  logic [15:0]            bin3_q,
  output logic                   bout3_valid,
  output logic [15:0]            bout3_i,
  output logic [15:0]            bout3_q,

  // Loop-back capture
  input  logic                   lpbk_valid,
  input  logic [15:0]            lpbk_i,
  input  logic [15:0]            lpbk_q,
  output logic [1:0]             lpbk_sel,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
