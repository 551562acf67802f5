// Idle beam partition for the register crossing test
module fde_beam
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BEAM_CHAINS-1:0] scan_in,
  output logic [BEAM_CHAINS-1:0] scan_out,
  input  logic                   frm_block,
  input  logic                   frm_capture,
  input  logic                   bin_valid,
  input  logic [15:0]            bin_i,
  input  logic [15:0]            bin_q,
  output logic                   bout_valid,
  output logic [15:0]            bout_i,
  output logic [15:0]            bout_q,
  input  logic                   wt_valid,
  input  logic [6:0]             wt_addr,
  input  logic [63:0]            wt_data,
  input  logic                   sp_rd,
  input  logic [6:0]             sp_addr,
  output logic [63:0]            sp_data,
  output logic                   sts_init_done
);

  localparam int INIT_CYCLES = 300;

  int cycle_count;

  assign scan_out = scan_in;
  assign bout_valid = 1'b0;
  assign bout_i = '0;
  assign bout_q = '0;
  assign sp_data = '0;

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
