// Checks on SRAM read data where it is taken, and on the outputs of fde_top
module xread_take #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             take,
  input logic             enable,
  input logic [WIDTH-1:0] data
);

  localparam int REPORTED = 3;

  // take and data belong to the cycle that ends at this edge, enable to the
  // cycle before it, which must be the access that data comes from
  logic   enabled = 1'b0;
  longint taken = 0;
  longint idle = 0;
  longint unknown = 0;

  always @(posedge clk) begin
    if (take === 1'b1) begin
      taken++;
      if (enabled !== 1'b1) begin
        idle++;
        if (idle <= REPORTED) begin
          $error("%m: read data taken after a cycle without access");
        end
      end else if ($isunknown(data)) begin
        unknown++;
        if (unknown <= REPORTED) begin
          $error("%m: unknown read data taken");
        end
      end
    end
    enabled <= enable;
  end

  final begin
    $display("xread: %m: %0d reads taken, %0d after a cycle without access, %0d unknown", taken, idle,
             unknown);
  end

endmodule

// Valid beam outputs must be known once the partitions are out of reset
module xread_outputs (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  valid,
  input logic [15:0] data_i [4],
  input logic [15:0] data_q [4]
);

  localparam int SETTLE = 8;
  localparam int REPORTED = 3;

  int     released = 0;
  longint checked = 0;
  longint unknown = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      released = 0;
    end else if (released < SETTLE) begin
      released++;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (valid[b] === 1'b1) begin
          checked++;
        end
        if ($isunknown(valid[b]) || (valid[b] === 1'b1 && $isunknown({data_i[b], data_q[b]}))) begin
          unknown++;
          if (unknown <= REPORTED) begin
            $error("%m: beam %0d output unknown: valid %b, I %h, Q %h", b, valid[b], data_i[b], data_q[b]);
          end
        end
      end
    end
  end

  final begin
    $display("xread: %m: %0d valid output samples, %0d unknown", checked, unknown);
  end

endmodule

// One check for each macro, at the register that takes its read data
bind fde_beam_ring xread_take u_xread_ring0 (
  .clk    (clk),
  .take   (read_done),
  .enable (gen_ram[0].u_ram.enable),
  .data   (ram_rdata[0])
);

bind fde_beam_ring xread_take u_xread_ring1 (
  .clk    (clk),
  .take   (read_done),
  .enable (gen_ram[1].u_ram.enable),
  .data   (ram_rdata[1])
);

bind fde_beam_out xread_take u_xread_out (
  .clk    (clk),
  .take   (read_delay[0]),
  .enable (u_ram.enable),
  .data   (ram_rdata)
);

bind fde_beam_weights xread_take u_xread_weights (
  .clk    (clk),
  .take   (read_done),
  .enable (u_ram.enable),
  .data   (ram_rdata)
);

bind fde_beam_capture xread_take u_xread_capture (
  .clk    (clk),
  .take   (read_done),
  .enable (u_ram.enable),
  .data   (ram_rdata)
);

// A working bank counts as taken when any lane selects it
bind fde_xform xread_take #(.WIDTH(28)) u_xread_s0_b0 (
  .clk    (clk),
  .take   (lane_select[0][0][0] | lane_select[1][0][0] | lane_select[2][0][0] | lane_select[3][0][0]),
  .enable (u_bank_s0_b0.enable),
  .data   (bank_rdata[0][0])
);

bind fde_xform xread_take #(.WIDTH(28)) u_xread_s0_b1 (
  .clk    (clk),
  .take   (lane_select[0][0][1] | lane_select[1][0][1] | lane_select[2][0][1] | lane_select[3][0][1]),
  .enable (u_bank_s0_b1.enable),
  .data   (bank_rdata[0][1])
);

bind fde_xform xread_take #(.WIDTH(28)) u_xread_s0_b2 (
  .clk    (clk),
  .take   (lane_select[0][0][2] | lane_select[1][0][2] | lane_select[2][0][2] | lane_select[3][0][2]),
  .enable (u_bank_s0_b2.enable),
  .data   (bank_rdata[0][2])
);

bind fde_xform xread_take #(.WIDTH(28)) u_xread_s0_b3 (
  .clk    (clk),
  .take   (lane_select[0][0][3] | lane_select[1][0][3] | lane_select[2][0][3] | lane_select[3][0][3]),
  .enable (u_bank_s0_b3.enable),
  .data   (bank_rdata[0][3])
);

bind fde_xform xread_take #(.WIDTH(28)) u_xread_s1_b0 (
  .clk    (clk),
  .take   (lane_select[0][1][0] | lane_select[1][1][0] | lane_select[2][1][0] | lane_select[3][1][0]),
  .enable (u_bank_s1_b0.enable),
  .data   (bank_rdata[1][0])
);

bind fde_xform xread_take #(.WIDTH(28)) u_xread_s1_b1 (
  .clk    (clk),
  .take   (lane_select[0][1][1] | lane_select[1][1][1] | lane_select[2][1][1] | lane_select[3][1][1]),
  .enable (u_bank_s1_b1.enable),
  .data   (bank_rdata[1][1])
);

bind fde_xform xread_take #(.WIDTH(28)) u_xread_s1_b2 (
  .clk    (clk),
  .take   (lane_select[0][1][2] | lane_select[1][1][2] | lane_select[2][1][2] | lane_select[3][1][2]),
  .enable (u_bank_s1_b2.enable),
  .data   (bank_rdata[1][2])
);

bind fde_xform xread_take #(.WIDTH(28)) u_xread_s1_b3 (
  .clk    (clk),
  .take   (lane_select[0][1][3] | lane_select[1][1][3] | lane_select[2][1][3] | lane_select[3][1][3]),
  .enable (u_bank_s1_b3.enable),
  .data   (bank_rdata[1][3])
);

bind fde_adapt xread_take u_xread_error (
  .clk    (clk),
  .take   (u_error.read_data_valid),
  .enable (u_error_mem.enable),
  .data   (error_rdata)
);

bind fde_adapt xread_take #(.WIDTH(128)) u_xread_chan (
  .clk    (clk),
  .take   (u_chan.read_data_valid),
  .enable (u_chan_mem.enable),
  .data   (chan_rdata)
);

// The accumulators take the tap set of the update's beam
bind fde_adapt xread_take #(.WIDTH(34)) u_xread_taps0 (
  .clk    (clk),
  .take   (u_accumulate.read_data_valid & (u_accumulate.beam == 2'd0)),
  .enable (u_taps0.enable),
  .data   (taps_rdata[0])
);

bind fde_adapt xread_take #(.WIDTH(34)) u_xread_taps1 (
  .clk    (clk),
  .take   (u_accumulate.read_data_valid & (u_accumulate.beam == 2'd1)),
  .enable (u_taps1.enable),
  .data   (taps_rdata[1])
);

bind fde_adapt xread_take #(.WIDTH(34)) u_xread_taps2 (
  .clk    (clk),
  .take   (u_accumulate.read_data_valid & (u_accumulate.beam == 2'd2)),
  .enable (u_taps2.enable),
  .data   (taps_rdata[2])
);

bind fde_adapt xread_take #(.WIDTH(34)) u_xread_taps3 (
  .clk    (clk),
  .take   (u_accumulate.read_data_valid & (u_accumulate.beam == 2'd3)),
  .enable (u_taps3.enable),
  .data   (taps_rdata[3])
);

bind fde_refdelay xread_take u_xread_ref0 (
  .clk    (clk),
  .take   (read_ready & ~ready_bank),
  .enable (g_ram[0].u_ram.enable),
  .data   (ram_rdata[0])
);

bind fde_refdelay xread_take u_xread_ref1 (
  .clk    (clk),
  .take   (read_ready & ready_bank),
  .enable (g_ram[1].u_ram.enable),
  .data   (ram_rdata[1])
);

bind fde_tb xread_outputs u_xread_outputs (
  .clk    (clk),
  .rst_n  (rst_n),
  .valid  (out_valid),
  .data_i (out_i),
  .data_q (out_q)
);
