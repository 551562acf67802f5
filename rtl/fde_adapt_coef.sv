// Conjugate coefficient from a 16-bit coefficient field pair: the field is
// rounded half up to COEF_W bits and saturated, and the imaginary part is
// then negated and saturated. The negation is folded into the rounding,
// since -(v + r) = ~v + ~r for a rounding bit r, so each part needs one
// incrementer and the saturation cases are found from v and r directly.
module fde_adapt_coef
  import fde_pkg::*;
(
  input  logic [31:0]         field,
  output logic [2*COEF_W-1:0] coef
);

  localparam int Shift = 16 - COEF_W;
  localparam logic [COEF_W-1:0] CoefMax = {1'b0, {(COEF_W-1){1'b1}}};
  localparam logic [COEF_W-1:0] CoefMin = {1'b1, {(COEF_W-1){1'b0}}};

  logic [COEF_W-1:0] re_top;
  logic [COEF_W-1:0] im_top;
  logic              re_round;
  logic              im_round;
  logic [COEF_W-1:0] re_coef;
  logic [COEF_W-1:0] im_coef;

  assign re_top = field[31:16+Shift];
  assign im_top = field[15:Shift];

  if (Shift > 0) begin : g_round
    assign re_round = field[16+Shift-1];
    assign im_round = field[Shift-1];
  end else begin : g_exact
    assign re_round = 1'b0;
    assign im_round = 1'b0;
  end

  // Real part: only rounding up from the largest value saturates
  always_comb begin
    if (re_top == CoefMax && re_round) begin
      re_coef = CoefMax;
    end else begin
      re_coef = re_top + {{(COEF_W-1){1'b0}}, re_round};
    end
  end

  // Imaginary part: -sat(round(f)), which saturates at both ends
  always_comb begin
    if (im_top == CoefMax && im_round) begin
      im_coef = CoefMin + COEF_W'(1);
    end else if (im_top == CoefMin && !im_round) begin
      im_coef = CoefMax;
    end else begin
      im_coef = ~im_top + {{(COEF_W-1){1'b0}}, ~im_round};
    end
  end

  assign coef = {re_coef, im_coef};

endmodule
