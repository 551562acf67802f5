// Revision byte of ID. Each bit is the output of its own tie cell, kept through synthesis and
// layout, so that a metal-only change can move any bit to the other supply at a spare island.
module fde_revision #(
  parameter logic [7:0] VALUE = 8'h02
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      (* keep *)
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[index])
      );
    end else begin : g_low
      (* keep *)
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[index])
      );
    end
  end

endmodule
