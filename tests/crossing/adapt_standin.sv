// Idle adaptation partition for the register crossing test: it never
// updates, so UPDATES stays zero
module fde_adapt
  import fde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [ADAPT_CHAINS-1:0] scan_in,
  output logic [ADAPT_CHAINS-1:0] scan_out,
  input  logic                    frm_block,
  input  logic [STEP_W-1:0]       cfg_step,
  input  logic                    err_valid,
  input  logic [15:0]             err_i,
  input  logic [15:0]             err_q,
  input  logic                    err_last,
  input  logic [1:0]              err_beam,
  input  logic                    err_run,
  input  logic                    ch_valid,
  input  logic [7:0]              ch_addr,
  input  logic [127:0]            ch_data,
  output logic                    sp_rd,
  output logic [1:0]              sp_beam,
  output logic [6:0]              sp_addr,
  input  logic [63:0]             sp_data,
  output logic                    wt_valid,
  output logic [1:0]              wt_beam,
  output logic [6:0]              wt_addr,
  output logic [63:0]             wt_data,
  output logic                    sts_init_done,
  output logic                    sts_update_done,
  output logic [1:0]              sts_update_beam
);

  localparam int INIT_CYCLES = 320;

  int cycle_count;

  assign scan_out = scan_in;
  assign sp_rd = 1'b0;
  assign sp_beam = '0;
  assign sp_addr = '0;
  assign wt_valid = 1'b0;
  assign wt_beam = '0;
  assign wt_addr = '0;
  assign wt_data = '0;
  assign sts_update_done = 1'b0;
  assign sts_update_beam = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 0;
      sts_init_done <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 1;
      sts_init_done <= cycle_count >= INIT_CYCLES;
    end
  end

endmodule
