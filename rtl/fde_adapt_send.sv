// Weight sender. In the send stage butterfly i of the engine brings points
// 4i to 4i+3, which are weight words 2i and 2i+1. The four weights are held
// for two cycles and leave as two words on consecutive cycles, so the 128
// words of a set go out without a gap.
module fde_adapt_send
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [1:0]               beam,

  input  logic                     out_valid,
  input  logic [5:0]               out_butterfly,
  input  logic [3:0][2*DATA_W-1:0] out_data,

  // Port registers
  output logic                     wt_valid,
  output logic [1:0]               wt_beam,
  output logic [6:0]               wt_addr,
  output logic [63:0]              wt_data,
  output logic                     done,
  output logic [1:0]               done_beam
);

  logic                     sending;
  logic                     held_valid;
  logic [5:0]               held_butterfly;
  logic [3:0][2*DATA_W-1:0] held;
  logic [3:0][1:0][COEF_W-1:0] coef;
  logic [1:0][1:0][COEF_W-1:0] word_coef;

  // Weight coefficient: sat(round(W14 * 2^(COEF_W-14))) at COEF_W bits
  function automatic logic [COEF_W-1:0] to_coef(input logic [DATA_W-1:0] weight);
    logic signed [DATA_W:0] rounded;
    if (COEF_W >= DATA_W) begin
      return COEF_W'($signed(weight)) <<< (COEF_W - DATA_W);
    end
    rounded = ($signed({weight[DATA_W-1], weight}) + ((DATA_W+1)'(1) <<< (DATA_W - COEF_W - 1))) >>> (DATA_W - COEF_W);
    if (rounded > (DATA_W+1)'((1 <<< (COEF_W - 1)) - 1)) begin
      return COEF_W'((1 <<< (COEF_W - 1)) - 1);
    end
    return COEF_W'(rounded);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
    end else if (done) begin
      sending <= 1'b0;
    end
  end

  // Butterfly results of the send stage only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sending & out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      held <= out_data;
      held_butterfly <= out_butterfly;
    end
    if (start) begin
      wt_beam <= beam;
      done_beam <= beam;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign coef[lane][1] = to_coef(held[lane][2*DATA_W-1:DATA_W]);
    assign coef[lane][0] = to_coef(held[lane][DATA_W-1:0]);
  end

  // Word 2i in the cycle after the butterfly, word 2i+1 in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      wt_valid <= held_valid | (wt_valid & ~wt_addr[0]);
      done <= wt_valid && wt_addr == 7'd127;
    end
  end

  // Only the coefficient bits are registered; the bits below them are zero
  always_ff @(posedge clk) begin
    if (held_valid) begin
      wt_addr <= {held_butterfly, 1'b0};
      word_coef <= {coef[0], coef[1]};
    end else begin
      wt_addr <= {held_butterfly, 1'b1};
      word_coef <= {coef[2], coef[3]};
    end
  end

  for (genvar point = 0; point < 2; point++) begin : g_point
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign wt_data[32*point+16*part+15 -: 16] = 16'(word_coef[point][part]) << (16 - COEF_W);
    end
  end

endmodule
