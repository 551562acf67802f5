// Error energy of each beam's latest valid window. We square I and then Q of
// every error sample in one shared squarer, sum the squares of a window in a
// 39-bit accumulator, and at the window's last sample load the beam's
// register with the sum shifted right by 6 and saturated to 32 bits, if the
// window is still valid. Register reads are selected here, beside the
// registers, so that only one word goes to the register file's read mux.
module fde_err_energy (
  input  logic             clk,
  input  logic             rst_n,

  // Error stream, held for the four cycles of a sample
  input  logic             err_valid,
  input  logic [15:0]      err_i,
  input  logic [15:0]      err_q,
  input  logic             err_last,
  input  logic             err_ok,
  input  logic [1:0]       err_beam,

  // Register read, zero outside ERR_ENERGY0 to ERR_ENERGY3
  input  logic [9:0]       read_address,
  output logic [31:0]      read_data
);

  localparam int SQUARE_W = 31;
  localparam int SUM_W = 39;
  localparam int SHIFT = 6;

  logic [3:0]                stage;
  logic                      last;
  logic                      ok;
  logic [1:0]                beam;
  logic signed [15:0]        operand;
  logic signed [31:0]        product;
  logic [SQUARE_W-1:0]       square;
  logic [SUM_W-1:0]          sum;
  logic [31:0]               value;
  logic [3:0][31:0]          energy;

  // Sample stages: operand I, operand Q and square I, square Q, sum done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], err_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (err_valid) begin
      last <= err_last;
      ok <= err_ok;
      beam <= err_beam;
    end
  end

  // Operand, I then Q. err_q is taken in the cycle after err_valid, which is
  // safe because fde_error holds it until the next slot, four cycles later.
  always_ff @(posedge clk) begin
    if (err_valid) begin
      operand <= err_i;
    end else if (stage[0]) begin
      operand <= err_q;
    end
  end

  // Squarer
  assign product = operand * operand;

  always_ff @(posedge clk) begin
    if (stage[0] || stage[1]) begin
      square <= product[SQUARE_W-1:0];
    end
  end

  // Window sum, cleared after the last sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (stage[1] || stage[2]) begin
      sum <= sum + SUM_W'(square);
    end else if (stage[3] && last) begin
      sum <= '0;
    end
  end

  // Scaling and load
  assign value = (sum[SUM_W-1:SHIFT] > 33'hffffffff) ? 32'hffffffff : sum[SHIFT+31:SHIFT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (stage[3] && last && ok) begin
      energy[beam] <= value;
    end
  end

  // Read, word addresses 16 to 19
  assign read_data = (read_address[9:2] == 8'd4) ? energy[read_address[1:0]] : '0;

endmodule
