// Stand-in for fde_adapt in the top-level glue test. It registers every
// input, records the error stream and channel writes, reports an update for
// each window that may run, and sends weight writes and spectrum reads to
// every beam to check the pipes between the partitions.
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

  int errors = 0;
  int cycle_count = 0;
  int first_block_cycle = -1;
  int windows = 0;
  int window_samples = 0;
  int window_nonzero = 0;
  int last_window_nonzero = 0;
  int last_window_run = 0;
  int last_window_beam = 0;
  int last_window_cycle = 0;
  int runs = 0;
  int ch_writes = 0;
  logic [7:0]   last_ch_addr;
  logic [127:0] last_ch_data;
  int sp_checked = 0;

  logic              frm_block_q;
  logic              err_valid_q;
  logic [15:0]       err_i_q;
  logic [15:0]       err_q_q;
  logic              err_last_q;
  logic [1:0]        err_beam_q;
  logic              err_run_q;
  logic              ch_valid_q;
  logic [7:0]        ch_addr_q;
  logic [127:0]      ch_data_q;
  logic [63:0]       sp_data_q;
  logic [1:0]        pick_beam;
  logic [6:0]        pick_addr;
  logic              traffic = 1'b1;

  // Real beams check the weight-write timing themselves
  initial begin
    if ($test$plusargs("no_traffic")) traffic = 1'b0;
  end

  // Requests held by the sp_ output register, newest first
  logic [7:0]        sp_valid_history;
  logic [7:0][8:0]   sp_request_history;

  assign scan_out = scan_in;

  always_ff @(posedge clk) begin
    frm_block_q <= frm_block;
    err_valid_q <= err_valid;
    err_i_q <= err_i;
    err_q_q <= err_q;
    err_last_q <= err_last;
    err_beam_q <= err_beam;
    err_run_q <= err_run;
    ch_valid_q <= ch_valid;
    ch_addr_q <= ch_addr;
    ch_data_q <= ch_data;
    sp_data_q <= sp_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 0;
      sts_init_done <= 1'b0;
      sts_update_done <= 1'b0;
      sp_rd <= 1'b0;
      wt_valid <= 1'b0;
      sp_valid_history <= '0;
      first_block_cycle <= -1;
      ch_writes <= 0;
      window_samples <= 0;
      window_nonzero <= 0;
    end else begin
      cycle_count <= cycle_count + 1;
      sts_init_done <= cycle_count >= INIT_CYCLES;

      if (frm_block_q && first_block_cycle < 0) begin
        first_block_cycle <= cycle_count;
      end

      // Error stream
      sts_update_done <= 1'b0;
      if (err_valid_q) begin
        window_samples <= window_samples + 1;
        if (err_i_q != 0 || err_q_q != 0) begin
          window_nonzero <= window_nonzero + 1;
        end
      end
      if (err_last_q) begin
        if (!err_valid_q || window_samples != NEW_SAMPLES - 1) begin
          errors <= errors + 1;
          $display("%m: window of %0d samples", window_samples + 1);
        end
        windows <= windows + 1;
        last_window_nonzero <= window_nonzero + ((err_i_q != 0 || err_q_q != 0) ? 1 : 0);
        last_window_run <= int'(err_run_q);
        last_window_beam <= int'(err_beam_q);
        last_window_cycle <= cycle_count;
        window_samples <= 0;
        window_nonzero <= 0;
        if (err_run_q) begin
          runs <= runs + 1;
          sts_update_done <= 1'b1;
          sts_update_beam <= err_beam_q;
        end
      end

      // Channel-estimate writes
      if (ch_valid_q) begin
        ch_writes <= ch_writes + 1;
        last_ch_addr <= ch_addr_q;
        last_ch_data <= ch_data_q;
      end

      // Weight writes and spectrum reads to random beams in random cycles
      pick_beam = 2'($urandom());
      pick_addr = 7'($urandom());
      wt_valid <= traffic && ($urandom_range(0, 3) == 0);
      wt_beam <= pick_beam;
      wt_addr <= pick_addr;
      wt_data <= {8'(pick_beam), 32'(cycle_count + 1), 17'd0, pick_addr};
      sp_rd <= traffic && ($urandom_range(0, 2) == 0);
      sp_beam <= 2'($urandom());
      sp_addr <= 7'($urandom());

      // Read data arrives SP_ROUND_TRIP cycles after the request left
      sp_valid_history <= {sp_valid_history[6:0], sp_rd};
      sp_request_history <= {sp_request_history[6:0], {sp_beam, sp_addr}};
      if (sp_valid_history[SP_ROUND_TRIP - 1]) begin
        sp_checked <= sp_checked + 1;
        if (sp_data_q[63:56] != 8'(sp_request_history[SP_ROUND_TRIP - 1][8:7])
            || sp_data_q[55:48] != 8'hb5
            || sp_data_q[6:0] != sp_request_history[SP_ROUND_TRIP - 1][6:0]
            || int'(sp_data_q[47:16]) != cycle_count - SP_ROUND_TRIP + 2) begin
          errors <= errors + 1;
          $display("%m: spectrum data %h for request %h", sp_data_q, sp_request_history[SP_ROUND_TRIP - 1]);
        end
      end
    end
  end

endmodule
