// Each SRAM's clock pin, sampled in the middle of every clk high phase after the release of
// rst_n. A gated SRAM clock is low while the clock is low whatever its gate holds, so the
// high phase is where an unknown enable shows.
module xreset_sram_clock (
  input logic clk
);

  initial begin
    xreset_tb.sram_clocks++;
  end

  always @(posedge xreset_tb.clk) begin
    #0.25ns;
    if (xreset_tb.sample_released && $isunknown(clk)) begin
      if (xreset_tb.sram_clock_errors < xreset_tb.REPORTED) begin
        $display("FAIL %0t ps: SRAM clock %m is %b after the reset", $realtime, clk);
      end
      xreset_tb.sram_clock_errors++;
    end
  end

endmodule

bind fakeram7_64x28 xreset_sram_clock u_clock_watch (.clk(clk));
bind fakeram7_128x64 xreset_sram_clock u_clock_watch (.clk(clk));
bind fakeram7_256x34 xreset_sram_clock u_clock_watch (.clk(clk));
bind fakeram_256x128 xreset_sram_clock u_clock_watch (.clk(clk));
bind fakeram_256x64 xreset_sram_clock u_clock_watch (.clk(clk));
