// Clock cycles and chip-enable cycles of one SRAM wrapper, printed at the end of the run
module sram_duty #(
  parameter string MACRO = ""
) (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;
  longint cycles_after_init = 0;
  longint enabled_after_init = 0;
  longint first_enabled = -1;
  longint last_enabled = -1;

  // Counted on the wrapper's own clk, ahead of the macro's clock gate, with the
  // chip enable as the macro samples it at that edge
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      enabled++;
      last_enabled = cycles;
      if (first_enabled < 0) begin
        first_enabled = cycles;
      end
    end
    if (sram_duty_pkg::after_init) begin
      cycles_after_init++;
      if (enable === 1'b1) begin
        enabled_after_init++;
      end
    end
  end

  final begin
    $display("SRAM_DUTY %m %s %0d %0d %0d %0d %0d %0d", MACRO, cycles, enabled,
             cycles_after_init, enabled_after_init, first_enabled, last_enabled);
  end

endmodule
