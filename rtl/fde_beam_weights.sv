// Weight memory of the beam. It holds the 256 weights as 16-bit coefficient
// fields, two a word in point order. The last forward stage reads one word a
// cycle, two words per butterfly. Each word is registered before its fields
// are rounded to coefficients, and the four coefficients of a butterfly are
// held on coef_a for both cycles of its half-rate slot. Words from wt_ are
// written in the cycle in which they leave the input register, and the
// adaptation partition sends them only outside the read window.
module fde_beam_weights
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Initialization
  input  logic                     init_write,
  input  logic [6:0]               init_addr,

  // Schedule
  input  logic [9:0]               cycle,
  input  logic                     framed,

  // Registered weight writes
  input  logic                     wt_valid,
  input  logic [6:0]               wt_addr,
  input  logic [63:0]              wt_data,

  // Engine coefficients
  output logic [3:0][2*COEF_W-1:0] coef_a
);

  // Word 2i is read four cycles before butterfly i needs its coefficients
  localparam int READ_FIRST = BEAM_FWD4_START + XFORM_COEF_A_LATENCY - 4;
  localparam int READ_WORDS = POINTS / 2;
  localparam int SHIFT = 16 - COEF_W;
  localparam int HALF = (1 << SHIFT) / 2;
  localparam int DROP = (SHIFT > 0) ? SHIFT - 1 : 0;
  localparam int KEEP = 16 - DROP;
  localparam logic [63:0] UNITY = {16'h4000, 16'h0000, 16'h4000, 16'h0000};

  if (READ_FIRST != BEAM_WEIGHT_BUSY_FIRST || READ_FIRST + READ_WORDS - 1 != BEAM_WEIGHT_BUSY_LAST) begin : gen_window_check
    $error("BEAM_WEIGHT_BUSY_FIRST and _LAST do not match the engine's coefficient latency");
  end

  // Read sequence
  logic       read_run;
  logic [6:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_run <= 1'b0;
      read_addr <= '0;
    end else if (framed && cycle == 10'(READ_FIRST - 1)) begin
      read_run <= 1'b1;
      read_addr <= '0;
    end else if (read_run) begin
      read_addr <= read_addr + 7'd1;
      if (&read_addr) begin
        read_run <= 1'b0;
      end
    end
  end

  // Weight memory
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  always_comb begin
    ram_ce = init_write | wt_valid | read_run;
    ram_we = init_write | wt_valid;
    ram_wdata = init_write ? UNITY : wt_data;
    if (init_write) begin
      ram_addr = init_addr;
    end else if (wt_valid) begin
      ram_addr = wt_addr;
    end else begin
      ram_addr = read_addr;
    end
  end

  fde_sram_128x64 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // Field to coefficient: round(f / 2^(16-COEF_W)), saturated
  function automatic logic [COEF_W-1:0] to_coef(input logic [15:0] field);
    logic signed [16:0] rounded;
    rounded = (signed'({field[15], field}) + 17'(HALF)) >>> SHIFT;
    if (rounded > 17'((1 << (COEF_W - 1)) - 1)) begin
      return {1'b0, {(COEF_W - 1){1'b1}}};
    end
    return rounded[COEF_W-1:0];
  endfunction

  // Coefficient pipeline: read data into a register, then lanes 0 and 1
  // wait one cycle for lanes 2 and 3
  logic                 read_done;
  logic                 read_odd;
  logic                 word_valid;
  logic                 word_odd;
  logic [3:0][KEEP-1:0] word;
  logic [2*COEF_W-1:0]  lane0;
  logic [2*COEF_W-1:0]  lane1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_done <= read_run;
      word_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= read_addr[0];
    word_odd <= read_odd;
    if (read_done) begin
      word[0] <= ram_rdata[63:48+DROP];
      word[1] <= ram_rdata[47:32+DROP];
      word[2] <= ram_rdata[31:16+DROP];
      word[3] <= ram_rdata[15:DROP];
    end
  end

  // Field bits below the rounding bit do not change the coefficient, so the
  // word register leaves them out
  logic [1:0][2*COEF_W-1:0] pair;

  assign pair[0] = {to_coef(16'({word[0], {DROP{1'b0}}})), to_coef(16'({word[1], {DROP{1'b0}}}))};
  assign pair[1] = {to_coef(16'({word[2], {DROP{1'b0}}})), to_coef(16'({word[3], {DROP{1'b0}}}))};

  always_ff @(posedge clk) begin
    if (word_valid && !word_odd) begin
      lane0 <= pair[0];
      lane1 <= pair[1];
    end
    if (word_valid && word_odd) begin
      coef_a[0] <= lane0;
      coef_a[1] <= lane1;
      coef_a[2] <= pair[0];
      coef_a[3] <= pair[1];
    end
  end

  // One access a cycle, and weight writes only outside the read window
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(init_write && (wt_valid || read_run)))
      else $error("weight memory access during initialization");
      assert (!(wt_valid && read_run))
      else $error("weight write at local cycle %0d inside the read window", cycle);
      if (wt_valid && framed) begin
        assert (cycle < 10'(BEAM_WEIGHT_BUSY_FIRST) || cycle > 10'(BEAM_WEIGHT_BUSY_LAST))
        else $error("weight write at local cycle %0d inside the busy window", cycle);
      end
    end
  end

endmodule
