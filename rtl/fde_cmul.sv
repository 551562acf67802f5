// Complex product of a working value and a coefficient, rounded once and saturated, three register stages
module fde_cmul
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic [2*DATA_W-1:0]    operand,
  input  logic [2*COEF_W-1:0]    coefficient,
  output logic [2*DATA_W-1:0]    result,
  output logic [2*DATA_W-1:0]    product
);

  localparam int SHIFT = COEF_W - 2;
  localparam int TERM_W = DATA_W + COEF_W;
  localparam int SUM_W = TERM_W + 1;
  localparam int SHIFTED_W = SUM_W - SHIFT;

  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(2**(SHIFT-1));
  localparam logic signed [SHIFTED_W-1:0] HIGH = SHIFTED_W'(2**(DATA_W-1) - 1);
  localparam logic signed [SHIFTED_W-1:0] LOW = -SHIFTED_W'(2**(DATA_W-1));

  logic signed [DATA_W-1:0]    x_re;
  logic signed [DATA_W-1:0]    x_im;
  logic signed [COEF_W-1:0]    c_re;
  logic signed [COEF_W-1:0]    c_im;
  logic signed [SUM_W-1:0]     sum_re;
  logic signed [SUM_W-1:0]     sum_im;
  logic signed [SHIFTED_W-1:0] shifted_re;
  logic signed [SHIFTED_W-1:0] shifted_im;

  function automatic logic [DATA_W-1:0] saturate(input logic signed [SHIFTED_W-1:0] value);
    if (value > HIGH) begin
      saturate = HIGH[DATA_W-1:0];
    end else if (value < LOW) begin
      saturate = LOW[DATA_W-1:0];
    end else begin
      saturate = value[DATA_W-1:0];
    end
  endfunction

  assign x_re = operand[2*DATA_W-1:DATA_W];
  assign x_im = operand[DATA_W-1:0];
  assign c_re = coefficient[2*COEF_W-1:COEF_W];
  assign c_im = coefficient[COEF_W-1:0];

  // Both products and the rounding constant in one sum, of which only the
  // bits above the shift are kept
  assign sum_re = SUM_W'(x_re) * SUM_W'(c_re) - SUM_W'(x_im) * SUM_W'(c_im) + HALF;
  assign sum_im = SUM_W'(x_re) * SUM_W'(c_im) + SUM_W'(x_im) * SUM_W'(c_re) + HALF;

  always_ff @(posedge clk) begin
    shifted_re <= sum_re[SUM_W-1:SHIFT];
    shifted_im <= sum_im[SUM_W-1:SHIFT];
  end

  // Saturate
  always_ff @(posedge clk) begin
    result <= {saturate(shifted_re), saturate(shifted_im)};
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
