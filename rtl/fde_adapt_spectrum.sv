// Captured spectrum reader. It reads the beam's 128 capture words on
// consecutive cycles and turns each returning pair of bins into conjugate
// coefficients. Butterfly i needs words 2i and 2i+1, so the four lanes are
// collected and then held on coef_a for the two cycles of that butterfly.
module fde_adapt_spectrum
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [1:0]               beam,

  // Read port registers and the registered read data
  output logic                     sp_rd,
  output logic [1:0]               sp_beam,
  output logic [6:0]               sp_addr,
  input  logic [63:0]              sp_data,

  output logic [3:0][2*COEF_W-1:0] coef_a
);

  logic [SP_ROUND_TRIP-1:0] return_valid;
  logic [SP_ROUND_TRIP-1:0] return_odd;
  logic [1:0][2*COEF_W-1:0] converted;
  logic [1:0][2*COEF_W-1:0] pair;
  logic                     pair_valid;
  logic                     pair_odd;
  logic [1:0][2*COEF_W-1:0] even_pair;

  // Read requests, one word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_rd <= 1'b0;
      sp_addr <= '0;
    end else if (start) begin
      sp_rd <= 1'b1;
      sp_addr <= '0;
    end else if (sp_rd) begin
      sp_addr <= sp_addr + 7'd1;
      if (sp_addr == 7'd127) begin
        sp_rd <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sp_beam <= beam;
    end
  end

  // Track each request until its data is at the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[SP_ROUND_TRIP-2:0], sp_rd};
    end
  end

  always_ff @(posedge clk) begin
    return_odd <= {return_odd[SP_ROUND_TRIP-2:0], sp_addr[0]};
  end

  // Lower point in the upper half of the word
  fde_adapt_coef u_coef_upper (
    .field (sp_data[63:32]),
    .coef  (converted[0])
  );

  fde_adapt_coef u_coef_lower (
    .field (sp_data[31:0]),
    .coef  (converted[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= return_valid[SP_ROUND_TRIP-1];
    end
  end

  always_ff @(posedge clk) begin
    pair <= converted;
    pair_odd <= return_odd[SP_ROUND_TRIP-1];
  end

  // Word 2i waits for word 2i+1, then all four lanes change together
  always_ff @(posedge clk) begin
    if (pair_valid && !pair_odd) begin
      even_pair <= pair;
    end
    if (pair_valid && pair_odd) begin
      coef_a[0] <= even_pair[0];
      coef_a[1] <= even_pair[1];
      coef_a[2] <= pair[0];
      coef_a[3] <= pair[1];
    end
  end

endmodule
