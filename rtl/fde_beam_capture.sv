// Capture memory of the beam. For a captured block the spectrum X of the last
// forward stage (before the weights) is written in point order, two bins a
// word, each 14-bit part left-justified in its 16-bit field. The adaptation
// partition reads it through sp_, with the data two cycles after the read
// leaves the input register. A capture write takes the memory when both meet
// in one cycle, and that read returns undefined data. The capture rotation
// keeps reads out of the capture window, so this is only flagged.
module fde_beam_capture
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Last forward stage and its results
  input  logic                     products_start,
  input  logic                     capture_block,
  input  logic                     pre_valid,
  input  logic [5:0]               pre_butterfly,
  input  logic [3:0][2*DATA_W-1:0] pre_data,

  // Registered spectrum reads
  input  logic                     sp_read,
  input  logic [6:0]               sp_addr,
  output logic [63:0]              sp_data
);

  localparam int WRITE_FIRST = BEAM_FWD4_START + XFORM_PRE_LATENCY + 1;

  if (WRITE_FIRST != BEAM_CAPTURE_BUSY_FIRST || WRITE_FIRST + POINTS / 2 - 1 != BEAM_CAPTURE_BUSY_LAST) begin : gen_window_check
    $error("BEAM_CAPTURE_BUSY_FIRST and _LAST do not match the engine's pre-product latency");
  end

  function automatic logic [31:0] to_field(input logic [2*DATA_W-1:0] value);
    return {value[2*DATA_W-1:DATA_W], 2'b00, value[DATA_W-1:0], 2'b00};
  endfunction

  // Butterfly i gives words 2i and 2i+1 in the next two cycles. The write
  // data is a register of its own, so the write strobe drives few loads.
  logic        take;
  logic [5:0]  butterfly;
  logic [1:0][2*DATA_W-1:0] upper_pair;
  logic [1:0][2*DATA_W-1:0] write_pair;
  logic        write_first;
  logic        write_second;
  logic        capture_write;

  // The stage's results outlast its command, so a flag marks them
  logic capture_run;

  assign take = capture_run & pre_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_run <= 1'b0;
    end else if (products_start) begin
      capture_run <= capture_block;
    end else if (take && &pre_butterfly) begin
      capture_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      butterfly <= pre_butterfly;
      write_pair <= pre_data[1:0];
      upper_pair <= pre_data[3:2];
    end else if (write_first) begin
      write_pair <= upper_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_first <= take;
      write_second <= write_first;
    end
  end

  assign capture_write = write_first | write_second;

  // Capture memory
  logic        ram_ce;
  logic [6:0]  ram_addr;
  logic [63:0] ram_rdata;

  assign ram_ce = capture_write | sp_read;
  assign ram_addr = capture_write ? {butterfly, write_second} : sp_addr;

  fde_sram_128x64 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (capture_write),
    .addr    (ram_addr),
    .wdata   ({to_field(write_pair[0]), to_field(write_pair[1])}),
    .rdata   (ram_rdata)
  );

  // Read data into the output register
  logic read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sp_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      sp_data <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(capture_write && sp_read))
      else $warning("spectrum read lost to a capture write");
    end
  end

endmodule
