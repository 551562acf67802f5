// Initialization sweep after reset: one table and tap address a cycle
module fde_adapt_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       write,
  output logic [7:0] addr,
  output logic       done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b1;
      addr <= '0;
      done <= 1'b0;
    end else if (write) begin
      addr <= addr + 8'd1;
      if (addr == 8'd255) begin
        write <= 1'b0;
      end
    end else begin
      done <= 1'b1;
    end
  end

endmodule
