// Input ring of the beam and block loader. The 512-sample ring lies in two
// 128x64 memories, sample s in memory s[7] at address {s[8], s[6:1]} and lane
// s[0]. The stream writes one word every eight cycles (c = 4 mod 8), and in
// the next period the loader reads the 256 samples of the block, one word
// from each memory a cycle, at c = 1 to 73 except those write slots. The
// samples go to set A of the engine in the cycle after each read.
module fde_beam_ring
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
  input  logic [2:0]               ring_base,

  // Registered input stream
  input  logic                     sample_valid,
  input  logic [15:0]              sample_i,
  input  logic [15:0]              sample_q,

  // Engine load port
  output logic [3:0]               load_valid,
  output logic [3:0][7:0]          load_point,
  output logic [3:0][2*DATA_W-1:0] load_data
);

  localparam int LOAD_FIRST = 1;
  localparam int LOAD_WORDS = POINTS / 4;

  // Stream writes: the even sample waits for its odd partner
  logic [31:0] even_sample;
  logic        ring_write;
  logic [8:1]  write_sample;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (sample_valid && !cycle[2]) begin
      even_sample <= {sample_i, sample_q};
    end
  end

  assign ring_write = sample_valid & cycle[2];

  // The address of the pair written at c = 8k+4 is formed at c = 8k+3, which
  // has the same pair index k, so the adder stays off the memory enables
  always_ff @(posedge clk) begin
    write_sample <= {ring_base, 5'd0} + {1'b0, cycle[9:3]};
  end

  assign write_word = {even_sample, sample_i, sample_q};

  // Block loader. The block read in this period started 256 samples before
  // the one now arriving, so its base is the ring base with bit 8 flipped.
  logic       load_run;
  logic       load_read;
  logic [5:0] load_index;
  logic [8:0] low_sample;
  logic [8:0] high_sample;

  assign load_read = load_run & (cycle[2:0] != 3'd4);
  assign low_sample = {ring_base ^ 3'b100, 6'd0} + {2'b00, load_index, 1'b0};
  assign high_sample = low_sample + 9'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_run <= 1'b0;
      load_index <= '0;
    end else if (framed && cycle == 10'(LOAD_FIRST - 1)) begin
      load_run <= 1'b1;
      load_index <= '0;
    end else if (load_read) begin
      load_index <= load_index + 6'd1;
      if (load_index == 6'(LOAD_WORDS - 1)) begin
        load_run <= 1'b0;
      end
    end
  end

  // Ring memories
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][6:0]  ram_addr;
  logic [1:0][63:0] ram_wdata;
  logic [1:0][63:0] ram_rdata;

  for (genvar m = 0; m < 2; m++) begin : gen_ram
    logic write_here;
    logic [6:0] read_addr;

    assign write_here = ring_write & (write_sample[7] == 1'(m));
    assign read_addr = (low_sample[7] == 1'(m)) ? {low_sample[8], low_sample[6:1]}
                                                : {high_sample[8], high_sample[6:1]};

    always_comb begin
      ram_ce[m] = init_write | write_here | load_read;
      ram_we[m] = init_write | write_here;
      ram_wdata[m] = init_write ? 64'd0 : write_word;
      if (init_write) begin
        ram_addr[m] = init_addr;
      end else if (write_here) begin
        ram_addr[m] = {write_sample[8], write_sample[6:1]};
      end else begin
        ram_addr[m] = read_addr;
      end
    end

    fde_sram_128x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ram_ce[m]),
      .we      (ram_we[m]),
      .addr    (ram_addr[m]),
      .wdata   (ram_wdata[m]),
      .rdata   (ram_rdata[m])
    );
  end

  // Load data: x14 = sat14(round(x16 / 4))
  function automatic logic [DATA_W-1:0] to_working(input logic [15:0] sample);
    logic signed [16:0] rounded;
    rounded = (signed'({sample[15], sample}) + 17'sd2) >>> 2;
    if (rounded > 17'sd8191) begin
      return 14'h1fff;
    end
    return rounded[DATA_W-1:0];
  endfunction

  // The engine registers its load port, so the rounded samples go straight
  // from the memory read data to that register
  logic        read_done;
  logic        low_memory;
  logic [5:0]  read_index;
  logic [63:0] low_word;
  logic [63:0] high_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= load_read;
    end
  end

  always_ff @(posedge clk) begin
    low_memory <= low_sample[7];
    read_index <= load_index;
  end

  assign low_word = low_memory ? ram_rdata[1] : ram_rdata[0];
  assign high_word = low_memory ? ram_rdata[0] : ram_rdata[1];

  // Points 2n and 2n+1 of the lower half, and the same of the upper half
  assign load_valid = {4{read_done}};
  assign load_point[0] = {1'b0, read_index, 1'b0};
  assign load_point[1] = {1'b0, read_index, 1'b1};
  assign load_point[2] = {1'b1, read_index, 1'b0};
  assign load_point[3] = {1'b1, read_index, 1'b1};
  assign load_data[0] = {to_working(low_word[63:48]), to_working(low_word[47:32])};
  assign load_data[1] = {to_working(low_word[31:16]), to_working(low_word[15:0])};
  assign load_data[2] = {to_working(high_word[63:48]), to_working(high_word[47:32])};
  assign load_data[3] = {to_working(high_word[31:16]), to_working(high_word[15:0])};

  // One access a cycle on each memory, and stream samples only in their slots
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(init_write && (ring_write || load_read)))
      else $error("ring access during initialization");
      assert (!(ring_write && load_read))
      else $error("ring write and block load in one cycle at local cycle %0d", cycle);
      if (sample_valid) begin
        assert (framed && cycle[1:0] == 2'd0 && cycle < 10'(BLOCK_CYCLES))
        else $error("input sample off its slot at local cycle %0d", cycle);
      end
    end
  end

endmodule
