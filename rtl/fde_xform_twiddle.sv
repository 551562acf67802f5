// Twiddles of lanes 1 to 3 for one butterfly
module fde_xform_twiddle
  import fde_pkg::*;
  import fde_twiddle_pkg::*;
(
  input  logic [5:0]               index,
  input  logic [1:0]               stage,
  input  logic                     inverse,
  output logic [3:1][2*COEF_W-1:0] twiddle
);

  localparam int MAG_W = COEF_W - 1;

  // Table rounded to COEF_W bits. Entries are at most 1.0, so rounding cannot overflow.
  function automatic logic [MAG_W-1:0] scaled(input logic [15:0] field);
    if (COEF_W >= 16) begin
      scaled = MAG_W'(field);
    end else begin
      scaled = MAG_W'((field + (16'd1 << (15 - COEF_W))) >> (16 - COEF_W));
    end
  endfunction

  // cos and sin of 2*pi*f/256 for f = 0 to 63
  function automatic logic [63:0][MAG_W-1:0] cos_table();
    for (int f = 0; f < 64; f++) begin
      cos_table[f] = scaled(TWIDDLE_COS16[f]);
    end
  endfunction

  function automatic logic [63:0][MAG_W-1:0] sin_table();
    for (int f = 0; f < 64; f++) begin
      sin_table[f] = scaled(TWIDDLE_COS16[64-f]);
    end
  endfunction

  localparam logic [63:0][MAG_W-1:0] COS = cos_table();
  localparam logic [63:0][MAG_W-1:0] SIN = sin_table();

  logic [7:0]       base;
  logic [3:1][7:0]  exponent;
  logic [5:0]       fraction;
  logic [MAG_W-1:0] cos_value;
  logic [MAG_W-1:0] sin_value;
  logic [MAG_W-1:0] re_magnitude;
  logic [MAG_W-1:0] im_magnitude;
  logic             re_negative;
  logic             im_negative;

  // Exponent r * 4^s of lane 1. For the inverse, r is the physical digits
  // above digit s in reversed order, since logical digit p sits at physical digit 3-p.
  always_comb begin
    case ({inverse, stage})
      3'b000: base = {2'b00, index};
      3'b001: base = {2'b00, index[3:0], 2'b00};
      3'b010: base = {2'b00, index[1:0], 4'b0000};
      3'b100: base = {2'b00, index[1:0], index[3:2], index[5:4]};
      3'b101: base = {2'b00, index[3:2], index[5:4], 2'b00};
      3'b110: base = {2'b00, index[5:4], 4'b0000};
      default: base = 8'd0;
    endcase
  end

  assign exponent[1] = base;
  assign exponent[2] = {base[6:0], 1'b0};
  assign exponent[3] = base + {base[6:0], 1'b0};

  // Quarter-wave lookup, quadrant folded into swap and signs
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      fraction = exponent[k][5:0];
      cos_value = COS[fraction];
      sin_value = SIN[fraction];
      re_magnitude = exponent[k][6] ? sin_value : cos_value;
      im_magnitude = exponent[k][6] ? cos_value : sin_value;
      re_negative = exponent[k][7] ^ exponent[k][6];
      im_negative = ~exponent[k][7] ^ inverse;
      twiddle[k][2*COEF_W-1:COEF_W] = re_negative ? -COEF_W'(re_magnitude) : COEF_W'(re_magnitude);
      twiddle[k][COEF_W-1:0] = im_negative ? -COEF_W'(im_magnitude) : COEF_W'(im_magnitude);
    end
  end

endmodule
