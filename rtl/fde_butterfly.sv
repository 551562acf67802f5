// Forward radix-4 butterfly with optional one-bit scaling and 14-bit saturation
module fde_butterfly
  import fde_pkg::*;
(
  input  logic                     scale,
  input  logic [3:0][2*DATA_W-1:0] x,
  output logic [3:0][2*DATA_W-1:0] y
);

  localparam int SUM_W = DATA_W + 3;

  localparam logic signed [SUM_W-2:0] HIGH = (SUM_W-1)'(2**(DATA_W-1) - 1);
  localparam logic signed [SUM_W-2:0] LOW = -(SUM_W-1)'(2**(DATA_W-1));

  logic signed [DATA_W-1:0] x_re [4];
  logic signed [DATA_W-1:0] x_im [4];
  logic signed [SUM_W-1:0]  sum_re [4];
  logic signed [SUM_W-1:0]  sum_im [4];
  logic signed [SUM_W-1:0]  round_bit;

  function automatic logic [DATA_W-1:0] narrow(input logic signed [SUM_W-1:0] sum, input logic halve);
    logic signed [SUM_W-2:0] value;
    value = halve ? sum[SUM_W-1:1] : sum[SUM_W-2:0];
    if (value > HIGH) begin
      narrow = HIGH[DATA_W-1:0];
    end else if (value < LOW) begin
      narrow = LOW[DATA_W-1:0];
    end else begin
      narrow = value[DATA_W-1:0];
    end
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      x_re[k] = x[k][2*DATA_W-1:DATA_W];
      x_im[k] = x[k][DATA_W-1:0];
    end
  end

  // Round half up when scaling: (v + 1) >>> 1
  assign round_bit = SUM_W'(scale);

  // y0 = a + c, y1 = b - j*d, y2 = a - c, y3 = b + j*d
  always_comb begin
    sum_re[0] = SUM_W'(x_re[0]) + SUM_W'(x_re[1]) + SUM_W'(x_re[2]) + SUM_W'(x_re[3]) + round_bit;
    sum_im[0] = SUM_W'(x_im[0]) + SUM_W'(x_im[1]) + SUM_W'(x_im[2]) + SUM_W'(x_im[3]) + round_bit;
    sum_re[1] = SUM_W'(x_re[0]) - SUM_W'(x_re[2]) + SUM_W'(x_im[1]) - SUM_W'(x_im[3]) + round_bit;
    sum_im[1] = SUM_W'(x_im[0]) - SUM_W'(x_im[2]) - SUM_W'(x_re[1]) + SUM_W'(x_re[3]) + round_bit;
    sum_re[2] = SUM_W'(x_re[0]) - SUM_W'(x_re[1]) + SUM_W'(x_re[2]) - SUM_W'(x_re[3]) + round_bit;
    sum_im[2] = SUM_W'(x_im[0]) - SUM_W'(x_im[1]) + SUM_W'(x_im[2]) - SUM_W'(x_im[3]) + round_bit;
    sum_re[3] = SUM_W'(x_re[0]) - SUM_W'(x_re[2]) - SUM_W'(x_im[1]) + SUM_W'(x_im[3]) + round_bit;
    sum_im[3] = SUM_W'(x_im[0]) - SUM_W'(x_im[2]) + SUM_W'(x_re[1]) - SUM_W'(x_re[3]) + round_bit;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      y[k] = {narrow(sum_re[k], scale), narrow(sum_im[k], scale)};
    end
  end

endmodule
