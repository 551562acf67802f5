// Capture scheduler. Every even block g is captured for beam (g mod 8)/2 and
// recorded in reference segment (g/2) mod 5, and its window opens at frame
// cycle 768g + TOP_WINDOW_FIRST + 4*ALIGN. A window is started WINDOW_LEAD
// cycles early, when the frame reaches block g + window_blocks and cycle
// window_cycle, so that the first reference word is read in time. The window
// of a capture that an ALIGN write cancelled runs without streaming.
module fde_capture
  import fde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Frame
  input  logic               run,
  input  logic [9:0]         cycle,
  input  logic [15:0]        block,
  input  logic [2:0]         pair,

  // Register values
  input  logic [ALIGN_W-1:0] align,
  input  logic               align_write,
  input  logic [3:0]         adapt_en,
  input  logic [3:0]         adapt_en_change,

  // Loop-back slot without a missing or dropped sample
  input  logic               lpbk_clean,

  // Recording of the captured block, in the framers' output slots
  output logic               cap_slot,
  output logic               cap_first,
  output logic               cap_odd,
  output logic [1:0]         cap_beam,
  output logic [2:0]         cap_segment,

  // Replay, one word read every eight cycles
  output logic               rd_request,
  output logic               rd_first,
  output logic [2:0]         rd_segment,

  // Window slot, in the loop-back framer's output slots
  output logic               win_prepare,
  output logic               win_odd,
  output logic               win_slot,
  output logic               win_last,
  output logic [1:0]         win_beam,
  output logic               win_run,
  output logic               win_ok,

  output logic [3:0]         skip,
  output logic [1:0]         lpbk_sel
);

  localparam int WINDOW_LEAD = 4;
  localparam int DELAY_W = 12;

  logic [DELAY_W-1:0] window_delay;
  logic [2:0]         window_blocks;
  logic [9:0]         window_cycle;
  logic [2:0]         delay_blocks;
  logic [DELAY_W-1:0] delay_cycles;

  logic               aged;
  logic [2:0]         capture_block;
  logic [1:0]         half_pairs;
  logic               trigger;
  logic               start;
  logic               drop;

  logic               active;
  logic               stream;
  logic [1:0]         sub;
  logic [7:0]         index;
  logic               slot;
  logic               window_ok;
  logic [3:0]         beam_live;
  logic [3:0]         beam_valid;
  logic [3:0]         capture_start;
  logic               window_valid;
  logic [1:0]         next_sel;

  // Recording
  assign cap_slot = run && (cycle[1:0] == 2'(FRAME_SLOT_PHASE)) && !block[0];
  assign cap_first = cycle == 10'(FRAME_SLOT_PHASE);
  assign cap_odd = cycle[2];
  assign cap_beam = block[2:1];
  assign cap_segment = pair;

  // Window start from ALIGN, in blocks and cycles
  always_ff @(posedge clk) begin
    window_delay <= DELAY_W'(TOP_WINDOW_FIRST - WINDOW_LEAD) + DELAY_W'({align, 2'b00});
  end

  always_comb begin
    delay_blocks = '0;
    delay_cycles = window_delay;
    for (int k = 1; k < 6; k++) begin
      if (window_delay >= DELAY_W'(k * BLOCK_CYCLES)) begin
        delay_blocks = 3'(k);
        delay_cycles = window_delay - DELAY_W'(k * BLOCK_CYCLES);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_blocks <= delay_blocks;
    window_cycle <= delay_cycles[9:0];
  end

  // Window start. A start while a window is open is dropped. It can only
  // follow an ALIGN write, so that capture was cancelled.
  assign capture_block = block[2:0] - window_blocks;
  assign half_pairs = window_blocks[2:1];
  assign trigger = run && (cycle == window_cycle) && !capture_block[0] && (aged || (block[2:0] >= window_blocks));
  assign start = trigger && !active;
  assign drop = trigger && active;

  always_comb begin
    if (pair >= 3'(half_pairs)) begin
      rd_segment = pair - 3'(half_pairs);
    end else begin
      rd_segment = pair + 3'(REF_SEGMENTS) - 3'(half_pairs);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged <= 1'b0;
    end else if (run && (block[2:0] == 3'd7)) begin
      aged <= 1'b1;
    end
  end

  // Open window
  assign slot = active && (sub == 2'd0);
  assign win_prepare = active && stream && (sub == 2'd3);
  assign win_odd = index[0];
  assign win_slot = slot && stream;
  assign win_last = win_slot && (index == 8'(NEW_SAMPLES - 1));
  assign window_valid = stream && beam_valid[win_beam] && window_ok && lpbk_clean;
  assign win_run = adapt_en[win_beam] && window_valid;
  assign win_ok = window_valid;
  assign rd_first = start;
  assign rd_request = start || (slot && index[0] && (index != 8'(NEW_SAMPLES - 1)));

  // lpbk_sel moves at the end of every window to the beam after the latest
  // capture whose window has started or been dropped, so that a window
  // dropped after an ALIGN write cannot leave it behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      stream <= 1'b0;
      sub <= '0;
      index <= '0;
      win_beam <= '0;
      window_ok <= 1'b0;
      next_sel <= '0;
      lpbk_sel <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        stream <= beam_live[capture_block[2:1]];
        sub <= 2'd1;
        index <= '0;
        win_beam <= capture_block[2:1];
        window_ok <= 1'b1;
      end else if (active) begin
        sub <= sub + 2'd1;
      end
      if (trigger) begin
        next_sel <= capture_block[2:1] + 2'd1;
      end
      if (slot) begin
        index <= index + 8'd1;
        window_ok <= window_ok && lpbk_clean;
      end
      if (slot && (index == 8'(NEW_SAMPLES - 1))) begin
        active <= 1'b0;
        lpbk_sel <= drop ? capture_block[2:1] + 2'd1 : next_sel;
      end
    end
  end

  // Capture validity, one capture of a beam in flight at a time
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      capture_start[b] = run && (cycle == 10'd0) && (block[2:0] == 3'(2 * b));
    end
  end

  // A capture is live until an ALIGN write cancels it, and valid until that
  // or a change of its beam's enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_live <= '0;
      beam_valid <= '0;
    end else begin
      beam_live <= (beam_live | capture_start) & ~{4{align_write}};
      beam_valid <= (beam_valid | capture_start) & ~adapt_en_change & ~{4{align_write}};
    end
  end

  // Skipped updates, at the end of a window or where one is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        skip[b] <= (slot && (index == 8'(NEW_SAMPLES - 1)) && (win_beam == 2'(b)) && adapt_en[b] && !window_valid)
                || (drop && (capture_block[2:1] == 2'(b)) && adapt_en[b]);
      end
    end
  end

endmodule
