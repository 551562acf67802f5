module fde_sram_256x128 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  // No access while scan shifts through the logic around the macro
  logic enable;

  assign enable = ce & ~scan_en;

  // The macro's clock runs only in the cycles in which it is accessed: the
  // gate passes the rising edge that closes a cycle with the chip enable on,
  // and opens while scan shifts, when the chip enable is held off. A cycle
  // without access gives the macro no edge, so its read data stays as the last
  // access left it; no unit registers that data then (specification, "SRAM
  // clock gating").
  logic ram_clk;

  fde_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
