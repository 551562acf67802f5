module fde_error (
  input  logic        clk,
  input  logic        rst_n,

  // Window slot
  input  logic        win_slot,
  input  logic        win_last,
  input  logic [1:0]  win_beam,
  input  logic        win_run,
  input  logic        win_ok,

  // Reference and loop-back samples of the slot
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic [15:0] lpbk_i,
  input  logic [15:0] lpbk_q,

  // Error stream to the adaptation partition
  output logic        err_valid,
  output logic [15:0] err_i,
  output logic [15:0] err_q,
  output logic        err_last,
  output logic [1:0]  err_beam,
  output logic        err_run,

  // Window valid so far, whatever the beam's enable
  output logic        err_ok
);

  function automatic logic [15:0] difference(input logic [15:0] d, input logic [15:0] z);
    logic [16:0] full;
    full = {d[15], d} - {z[15], z};
    if (full[16] != full[15]) begin
      return full[16] ? 16'h8000 : 16'h7fff;
    end
    return full[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (win_slot) begin
      err_i <= difference(ref_i, lpbk_i);
      err_q <= difference(ref_q, lpbk_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_last <= 1'b0;
      err_run <= 1'b0;
      err_ok <= 1'b0;
      err_beam <= '0;
    end else begin
      err_valid <= win_slot;
      err_last <= win_last;
      err_run <= win_slot && win_run;
      err_ok <= win_slot && win_ok;
      if (win_slot) begin
        err_beam <= win_beam;
      end
    end
  end

endmodule
