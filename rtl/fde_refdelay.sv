// Reference delay of 1,024 samples in two 256x64 memories, two samples a
// word with the even sample in bits 63:32. Segment s holds one captured
// block in words 96s to 96s+95. A word is written in frame cycles 7 modulo 8
// and read in cycles 2 modulo 4, so the single port never sees both.
module fde_refdelay
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Framed input samples of the four beams
  input  logic [3:0][15:0] beam_i,
  input  logic [3:0][15:0] beam_q,

  // Recording
  input  logic             cap_slot,
  input  logic             cap_first,
  input  logic             cap_odd,
  input  logic [1:0]       cap_beam,
  input  logic [2:0]       cap_segment,

  // Replay
  input  logic             rd_request,
  input  logic             rd_first,
  input  logic [2:0]       rd_segment,
  input  logic             win_prepare,
  input  logic             win_odd,
  output logic [15:0]      ref_i,
  output logic [15:0]      ref_q
);

  localparam int WORD_W = 9;

  logic [31:0]       sample;
  logic              sample_valid;
  logic              sample_odd;
  logic [31:0]       even_sample;
  logic [WORD_W-1:0] write_word;
  logic              write_request;

  logic [WORD_W-1:0] read_word;
  logic [WORD_W-1:0] read_address;
  logic              read_pending;
  logic              read_bank;
  logic              read_ready;
  logic              ready_bank;

  logic [1:0]        ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [63:0]       ram_wdata;
  logic [1:0][63:0]  ram_rdata;
  logic [63:0]       word;

  function automatic logic [WORD_W-1:0] segment_base(input logic [2:0] segment);
    return WORD_W'(segment) * WORD_W'(NEW_SAMPLES / 2);
  endfunction

  // Sample of the captured beam
  always_ff @(posedge clk) begin
    if (cap_slot) begin
      sample <= {beam_i[cap_beam], beam_q[cap_beam]};
    end
    if (sample_valid && !sample_odd) begin
      even_sample <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_odd <= 1'b0;
    end else begin
      sample_valid <= cap_slot;
      sample_odd <= cap_odd;
    end
  end

  assign write_request = sample_valid && sample_odd;

  // Word addresses
  assign read_address = rd_first ? segment_base(rd_segment) : read_word;

  always_ff @(posedge clk) begin
    if (cap_slot && cap_first) begin
      write_word <= segment_base(cap_segment);
    end else if (write_request) begin
      write_word <= write_word + WORD_W'(1);
    end
    if (rd_request) begin
      read_word <= read_address + WORD_W'(1);
    end
  end

  // Memory port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      read_pending <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      ram_ce[0] <= (write_request && !write_word[8]) || (rd_request && !read_address[8]);
      ram_ce[1] <= (write_request && write_word[8]) || (rd_request && read_address[8]);
      read_pending <= rd_request;
      read_ready <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    ram_we <= write_request;
    ram_addr <= write_request ? write_word[7:0] : read_address[7:0];
    read_bank <= read_address[8];
    ready_bank <= read_bank;
    if (write_request) begin
      ram_wdata <= {even_sample, sample};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_ram
    fde_sram_256x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ram_ce[b]),
      .we      (ram_we),
      .addr    (ram_addr),
      .wdata   (ram_wdata),
      .rdata   (ram_rdata[b])
    );
  end

  // Read data is valid only in the cycle after the read
  always_ff @(posedge clk) begin
    if (read_ready) begin
      word <= ram_rdata[ready_bank];
    end
  end

  // Reference sample of the next slot
  always_ff @(posedge clk) begin
    if (win_prepare) begin
      {ref_i, ref_q} <= win_odd ? word[31:0] : word[63:32];
    end
  end

endmodule
