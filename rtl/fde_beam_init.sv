// Initialization of the beam memories after reset. One word a cycle goes into
// every ring, output and weight word in parallel, and the done flag then
// stays set until the next reset.
module fde_beam_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_write,
  output logic [6:0] init_addr,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_write <= 1'b1;
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (init_write) begin
      init_addr <= init_addr + 7'd1;
      if (&init_addr) begin
        init_write <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
