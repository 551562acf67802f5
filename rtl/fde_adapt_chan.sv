// Channel-estimate table port. The update reads the word of butterfly i,
// address {beam, rev3(i)}, every second cycle and holds its four conjugate
// coefficients on coef_b for the two cycles of that butterfly. A register
// write takes the port at once when no read is due, and otherwise in the
// next cycle, which the half-rate reads always leave free; its data waits in
// the write-data pins, which a read does not use. Writes are ignored during
// initialization, when the top refuses them anyway.
module fde_adapt_chan
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     init_write,
  input  logic [7:0]               init_addr,

  // Register writes from the input registers
  input  logic                     ch_valid,
  input  logic [7:0]               ch_addr,
  input  logic [127:0]             ch_data,

  input  logic                     start,
  input  logic [1:0]               beam,

  // Table memory
  output logic                     mem_ce,
  output logic                     mem_we,
  output logic [7:0]               mem_addr,
  output logic [127:0]             mem_wdata,
  input  logic [127:0]             mem_rdata,

  output logic [3:0][2*COEF_W-1:0] coef_b
);

  localparam logic [31:0] Unity = 32'h4000_0000;

  logic        reading;
  logic [6:0]  read_count;
  logic [5:0]  butterfly;
  logic        read_request;
  logic        write_pending;
  logic        write_request;
  logic [7:0]  pending_addr;
  logic        read_data_valid;
  logic        word_valid;
  logic [127:0] word;
  logic [3:0][2*COEF_W-1:0] converted;

  // Read sequence: butterfly i at count 2i, nothing at odd counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_count <= 7'd1;
    end else if (reading) begin
      read_count <= read_count + 7'd1;
      if (read_count == 7'd127) begin
        reading <= 1'b0;
      end
    end
  end

  assign read_request = start | (reading & ~read_count[0]);
  assign butterfly = start ? 6'd0 : read_count[6:1];

  // A register write waits only behind a read
  assign write_request = (ch_valid & ~init_write) | write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_request & read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_valid && read_request) begin
      pending_addr <= ch_addr;
    end
  end

  // Table pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= read_request | write_request | init_write;
    end
  end

  always_ff @(posedge clk) begin
    mem_we <= ~read_request;
    if (read_request) begin
      mem_addr <= {beam, butterfly[1:0], butterfly[3:2], butterfly[5:4]};
    end else if (init_write) begin
      mem_addr <= init_addr;
    end else if (write_pending) begin
      mem_addr <= pending_addr;
    end else begin
      mem_addr <= ch_addr;
    end
    if (init_write) begin
      mem_wdata <= {4{Unity}};
    end else if (ch_valid) begin
      mem_wdata <= ch_data;
    end
  end

  // Registered read word, converted into coef_b every second cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_data_valid <= mem_ce & ~mem_we;
      word_valid <= read_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      word <= mem_rdata;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fde_adapt_coef u_coef (
      .field (word[127-32*lane -: 32]),
      .coef  (converted[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      coef_b <= converted;
    end
  end

endmodule
