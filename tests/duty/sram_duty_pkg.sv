// Shared state of the SRAM duty probes
package sram_duty_pkg;

  // Set from the first clk edge at which the top's INIT_DONE (frame_run) is high
  bit after_init = 1'b0;

endpackage
