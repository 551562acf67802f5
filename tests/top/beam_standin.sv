// Stand-in for fde_beam in the top-level glue test. It registers every
// input, passes the framed input to bout with the beam's stated latency,
// answers spectrum reads with the contract timing, and checks the frame,
// the input slots and the weight-write timing.
module fde_beam
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BEAM_CHAINS-1:0] scan_in,
  output logic [BEAM_CHAINS-1:0] scan_out,
  input  logic                   frm_block,
  input  logic                   frm_capture,
  input  logic                   bin_valid,
  input  logic [15:0]            bin_i,
  input  logic [15:0]            bin_q,
  output logic                   bout_valid,
  output logic [15:0]            bout_i,
  output logic [15:0]            bout_q,
  input  logic                   wt_valid,
  input  logic [6:0]             wt_addr,
  input  logic [63:0]            wt_data,
  input  logic                   sp_rd,
  input  logic [6:0]             sp_addr,
  output logic [63:0]            sp_data,
  output logic                   sts_init_done
);

  localparam int INIT_CYCLES = 300;
  localparam int DELAY = 2 * BLOCK_CYCLES + BEAM_OUT_LOCAL;

  int index;
  int errors = 0;
  int cycle_count = 0;
  int first_block_cycle = -1;
  int local_cycle = 0;
  int blocks = 0;
  int captures = 0;
  int capture_mask = 0;
  int slots = 0;
  int wt_writes = 0;
  int sp_reads = 0;

  initial begin
    string name;
    name = $sformatf("%m");
    index = 0;
    for (int k = 0; k + 6 < name.len(); k++) begin
      if (name.substr(k, k + 5) == "u_beam") begin
        index = name[k + 6] - "0";
      end
    end
  end

  logic        frm_block_q;
  logic        frm_capture_q;
  logic        bin_valid_q;
  logic [15:0] bin_i_q;
  logic [15:0] bin_q_q;
  logic        wt_valid_q;
  logic [6:0]  wt_addr_q;
  logic [63:0] wt_data_q;
  logic        sp_rd_q;
  logic [6:0]  sp_addr_q;
  logic [63:0] sp_read;

  assign scan_out = scan_in;

  // Input registers
  always_ff @(posedge clk) begin
    frm_block_q <= frm_block;
    frm_capture_q <= frm_capture;
    bin_valid_q <= bin_valid;
    bin_i_q <= bin_i;
    bin_q_q <= bin_q;
    wt_valid_q <= wt_valid;
    wt_addr_q <= wt_addr;
    wt_data_q <= wt_data;
    sp_rd_q <= sp_rd;
    sp_addr_q <= sp_addr;
  end

  // Initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 0;
      sts_init_done <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 1;
      sts_init_done <= cycle_count >= INIT_CYCLES;
    end
  end

  // Output: the sample in the input register at local cycle c leaves the
  // output register at c + DELAY
  logic [32:0] line [DELAY - 1];
  int          pointer = 0;

  always @(posedge clk) begin
    {bout_valid, bout_i, bout_q} <= line[pointer];
    line[pointer] <= {bin_valid_q && rst_n, bin_i_q, bin_q_q};
    pointer <= (pointer == DELAY - 2) ? 0 : pointer + 1;
  end

  initial begin
    for (int k = 0; k < DELAY - 1; k++) line[k] = '0;
  end

  // Spectrum read: input register, memory read, output register
  always_ff @(posedge clk) begin
    if (sp_rd_q) begin
      sp_read <= {8'(index), 8'hb5, 32'(cycle_count), 9'd0, sp_addr_q};
      sp_reads <= sp_reads + 1;
    end
    sp_data <= sp_read;
  end

  // Frame, input slots and weight writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_block_cycle <= -1;
      local_cycle <= 0;
      blocks <= 0;
      captures <= 0;
      capture_mask <= 0;
    end else begin
      if (frm_block_q) begin
        if (first_block_cycle < 0) begin
          first_block_cycle <= cycle_count;
        end else if (local_cycle != BLOCK_CYCLES - 1) begin
          errors <= errors + 1;
          $display("%m: block strobe at local cycle %0d", local_cycle + 1);
        end
        local_cycle <= 0;
        blocks <= blocks + 1;
        if (frm_capture_q) begin
          captures <= captures + 1;
          capture_mask <= capture_mask | (1 << (blocks % 8));
        end
      end else begin
        local_cycle <= local_cycle + 1;
        if (frm_capture_q) begin
          errors <= errors + 1;
          $display("%m: capture strobe without block strobe");
        end
      end
      if (first_block_cycle >= 0 || frm_block_q) begin
        if (bin_valid_q != ((frm_block_q ? 0 : local_cycle + 1) % 4 == 0)) begin
          errors <= errors + 1;
          $display("%m: bin_valid %b at local cycle %0d", bin_valid_q, frm_block_q ? 0 : local_cycle + 1);
        end
        if (bin_valid_q) begin
          slots <= slots + 1;
        end
      end else if (bin_valid_q) begin
        errors <= errors + 1;
        $display("%m: bin_valid before the frame runs");
      end
      if (wt_valid_q) begin
        wt_writes <= wt_writes + 1;
        if (int'(wt_data_q[63:56]) != index || wt_data_q[6:0] != wt_addr_q
            || int'(wt_data_q[55:24]) != cycle_count - WT_PIPE) begin
          errors <= errors + 1;
          $display("%m: weight write %h at cycle %0d", wt_data_q, cycle_count);
        end
      end
    end
  end

endmodule
