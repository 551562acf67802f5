// Marks the end of initialization for the SRAM duty probes
module sram_duty_init (
  input logic clk,
  input logic run
);

  // Set on the falling edge so that every probe sees it from the same rising edge
  always @(negedge clk) begin
    if (run === 1'b1) begin
      sram_duty_pkg::after_init = 1'b1;
    end
  end

endmodule
