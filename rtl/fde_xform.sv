module fde_xform
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Stage command
  input  logic                     cmd_start,
  input  logic [1:0]               cmd_stage,
  input  logic                     cmd_inverse,
  input  logic                     cmd_scale,
  input  logic                     cmd_half,
  input  logic                     cmd_read_set,
  input  logic                     cmd_write,
  input  logic                     cmd_zero_low,
  input  logic [1:0]               cmd_products,
  output logic                     busy,

  // Load port into the working banks
  input  logic [3:0]               load_valid,
  input  logic                     load_set,
  input  logic [3:0][7:0]          load_point,
  input  logic [3:0][2*DATA_W-1:0] load_data,

  // Product coefficients of the last stage, lane k of the current butterfly
  input  logic [3:0][2*COEF_W-1:0] coef_a,
  input  logic [3:0][2*COEF_W-1:0] coef_b,

  // Last-stage results before and after the products
  output logic                     pre_valid,
  output logic [5:0]               pre_butterfly,
  output logic [3:0][2*DATA_W-1:0] pre_data,
  output logic                     out_valid,
  output logic [5:0]               out_butterfly,
  output logic [3:0][2*DATA_W-1:0] out_data
);

endmodule
