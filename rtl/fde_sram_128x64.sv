module fde_sram_128x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [6:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  // No access while scan shifts through the logic around the macro
  logic enable;

  assign enable = ce & ~scan_en;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
