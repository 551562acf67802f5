// Frame timer: counts the cycles of a block period and the global blocks
// from the cycle in which every partition reports its initialization done.
// pair is the current two-block pair modulo REF_SEGMENTS, the reference
// segment that an even block writes.
module fde_frame
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Every partition has finished its initialization
  input  logic        start,

  output logic        run,
  output logic [9:0]  cycle,
  output logic [15:0] block,
  output logic [2:0]  pair,

  // Block strobes, 1 in frame cycle 0
  output logic        frm_block,
  output logic [3:0]  frm_capture
);

  logic        last;
  logic        next_strobe;
  logic [15:0] next_block;

  assign last = cycle == 10'(BLOCK_CYCLES - 1);
  assign next_strobe = run ? last : start;
  assign next_block = run ? block + 16'd1 : 16'd0;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      cycle <= '0;
      block <= '0;
      pair <= '0;
    end else if (!run) begin
      run <= start;
    end else begin
      if (last) begin
        cycle <= '0;
        block <= next_block;
      end else begin
        cycle <= cycle + 10'd1;
      end
      if (last && block[0]) begin
        pair <= (pair == 3'(REF_SEGMENTS - 1)) ? 3'd0 : pair + 3'd1;
      end
    end
  end

  // Strobes for the partitions, beam b captured at blocks 8m + 2b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_block <= 1'b0;
      frm_capture <= '0;
    end else begin
      frm_block <= next_strobe;
      for (int b = 0; b < 4; b++) begin
        frm_capture[b] <= next_strobe && (next_block[2:0] == 3'(2 * b));
      end
    end
  end

endmodule
