// Output memory of the beam and output streamer. The last inverse stage gives
// time samples i, i+64, i+128 and i+192 for butterfly i, and of these the kept
// samples j = t - 64 go to a 128-word ring, two samples a word: word v of block
// b lies at (96*b + v) mod 128. The streamer reads the ring in address order,
// one word every eight cycles, and sends one sample every four cycles.
module fde_beam_out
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
  input  logic                     tail_start,

  // Engine results of the last inverse stage
  input  logic                     out_valid,
  input  logic [5:0]               out_butterfly,
  input  logic [3:0][2*DATA_W-1:0] out_data,

  // Output stream
  output logic                     bout_valid,
  output logic [15:0]              bout_i,
  output logic [15:0]              bout_q
);

  // Write and read slots, with T = XFORM_OUT_LATENCY and the last inverse
  // stage started at c = 0 of period b+2 for block b:
  //
  //   butterfly 2p and 2p+1 arrive at c = T+4p and T+4p+2
  //   word p      (samples 2p, 2p+1 from lane 1)    written at c = T+4p+2
  //   word 32+p   (lane 2)                          written at c = T+4p+3
  //   word 64+p   (lane 3)                          written at c = T+4p+4
  //   word v read at c = T+5+8v (one word every 8 cycles, mod 8 = T+5)
  //
  // Writes fall at T+2, T+3 and T mod 4 and reads at T+1 mod 4, so they never
  // meet. Word v is written before it is read: T+2+4v < T+5+8v for v < 32,
  // and words 32 and above are written by c = T+130 but read from c = T+261.
  // A word is read before the next block overwrites it. Word v' >= 32 of
  // block b+1 lands on word u = v'-32 of block b, read at T+5+8u and written
  // 768 cycles later at T+3+4u (u < 32) or T+4+4(u-32), both after the read. Word
  // v' < 32 lands on word v'+64 of block b-1, read at c = T-251+8v' (at most
  // T-3) of the period in which it is written at c = T+2+4v'.
  localparam int READ_FIRST = XFORM_OUT_LATENCY + 5;
  localparam logic [6:0] START_ADDR = 7'd64;

  if (BEAM_OUT_LOCAL != READ_FIRST + 2) begin : gen_latency_check
    $error("BEAM_OUT_LOCAL does not match the engine's output latency");
  end

  function automatic logic [31:0] to_sample(input logic [2*DATA_W-1:0] value);
    return {value[2*DATA_W-1:DATA_W], 2'b00, value[DATA_W-1:0], 2'b00};
  endfunction

  // Writer
  logic                     take;
  logic                     write_low;
  logic                     write_mid;
  logic                     write_top;
  logic [1:0]               base;
  logic [4:0]               pair;
  logic [3:1][2*DATA_W-1:0] first;
  logic [3:2][2*DATA_W-1:0] second;
  logic                     tail_run;

  // The last results come after the next stage's command, so a flag marks
  // the stage
  assign take = tail_run & out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_run <= 1'b0;
    end else if (tail_start) begin
      tail_run <= 1'b1;
    end else if (take && &out_butterfly) begin
      tail_run <= 1'b0;
    end
  end

  assign write_low = take & out_butterfly[0];

  // Block bases are multiples of 32 and step by 96 before each block, so
  // block -1, the first one written, lands at 32
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= START_ADDR[6:5];
    end else if (tail_start) begin
      base <= base + 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mid <= 1'b0;
      write_top <= 1'b0;
    end else begin
      write_mid <= write_low;
      write_top <= write_mid;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !out_butterfly[0]) begin
      first[1] <= out_data[1];
      first[2] <= out_data[2];
      first[3] <= out_data[3];
    end
    if (write_low) begin
      second[2] <= out_data[2];
      second[3] <= out_data[3];
      pair <= out_butterfly[5:1];
    end
  end

  // Streamer: reads at c = READ_FIRST mod 8 from period 0 onwards. Block -2,
  // the first one sent, starts at address 64.
  logic       stream_on;
  logic       stream_read;
  logic [6:0] read_addr;

  assign stream_read = framed && cycle[2:0] == 3'(READ_FIRST % 8)
                       && (stream_on || cycle == 10'(READ_FIRST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_on <= 1'b0;
      read_addr <= START_ADDR;
    end else if (stream_read) begin
      stream_on <= 1'b1;
      read_addr <= read_addr + 7'd1;
    end
  end

  // Output memory
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  always_comb begin
    ram_ce = init_write | write_low | write_mid | write_top | stream_read;
    ram_we = init_write | write_low | write_mid | write_top;
    ram_addr = read_addr;
    ram_wdata = '0;
    if (init_write) begin
      ram_addr = init_addr;
    end else if (write_low) begin
      ram_addr = {base, out_butterfly[5:1]};
      ram_wdata = {to_sample(first[1]), to_sample(out_data[1])};
    end else if (write_mid) begin
      ram_addr = {base + 2'd1, pair};
      ram_wdata = {to_sample(first[2]), to_sample(second[2])};
    end else if (write_top) begin
      ram_addr = {base + 2'd2, pair};
      ram_wdata = {to_sample(first[3]), to_sample(second[3])};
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

  // Output register: the even sample of a word at once, the odd one four
  // cycles later
  logic [4:0]  read_delay;
  logic [31:0] odd_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
      bout_valid <= 1'b0;
    end else begin
      read_delay <= {read_delay[3:0], stream_read};
      bout_valid <= read_delay[0] | read_delay[4];
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[0]) begin
      bout_i <= ram_rdata[63:48];
      bout_q <= ram_rdata[47:32];
      odd_sample <= ram_rdata[31:0];
    end else if (read_delay[4]) begin
      bout_i <= odd_sample[31:16];
      bout_q <= odd_sample[15:0];
    end
  end

  // One access a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(init_write && (take || write_mid || write_top || stream_read)))
      else $error("output memory access during initialization");
      assert ($onehot0({write_low, write_mid, write_top, stream_read}))
      else $error("output memory write and read in one cycle at local cycle %0d", cycle);
    end
  end

endmodule
