// Behavioural model of the kit's fakeram7_256x34 macro: single port, registered read,
// read data unknown in a cycle without access, as the kit's view has it.
module fakeram7_256x34 (
  input  logic [7:0] addr_in,
  input  logic       we_in,
  input  logic [33:0] wd_in,
  input  logic       clk,
  input  logic       ce_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
