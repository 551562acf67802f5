// Re-times one stream to the frame slot. The valids of the four cycles that
// end in frame phase 0 form a slot, which the output register holds in
// phase 1, with zero where no sample was accepted. The first valid locks
// the phase and four consecutive valids at one new phase relock it.
module fde_framer (
  input  logic        clk,
  input  logic        rst_n,

  // Frame timer running, and the frame cycle modulo 4 of this cycle
  input  logic        run,
  input  logic [1:0]  phase,

  // Stream from the port register
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  // Framed stream, one slot in frame cycles 1 modulo 4
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_clean,

  // Status pulses
  output logic        sts_missing,
  output logic        sts_phase,
  output logic        sts_relock
);

  logic        active;
  logic        locked;
  logic [1:0]  lock_phase;
  logic [1:0]  candidate_phase;
  logic [1:0]  candidate_count;
  logic        hold_full;
  logic [15:0] hold_i;
  logic [15:0] hold_q;
  logic        dropped;

  logic        valid;
  logic        on_phase;
  logic        candidate_hit;
  logic        relock;
  logic        accept;
  logic        drop;
  logic        load;
  logic        taken;

  assign valid = in_valid && active;
  assign on_phase = locked && (phase == lock_phase);
  assign candidate_hit = (candidate_count != 2'd0) && (phase == candidate_phase);
  assign relock = valid && locked && !on_phase && candidate_hit && (candidate_count == 2'd3);
  assign accept = valid && (!locked || on_phase || relock);
  assign drop = valid && !accept;
  assign load = run && (phase == 2'd0);
  assign taken = accept || hold_full;

  // Valids are taken from the cycle after the frame starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= run;
    end
  end

  // Phase lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_phase <= '0;
      candidate_phase <= '0;
      candidate_count <= '0;
    end else if (valid) begin
      if (!locked || relock) begin
        locked <= 1'b1;
        lock_phase <= phase;
        candidate_count <= '0;
      end else if (on_phase) begin
        candidate_count <= '0;
      end else if (candidate_hit) begin
        candidate_count <= candidate_count + 2'd1;
      end else begin
        candidate_phase <= phase;
        candidate_count <= 2'd1;
      end
    end
  end

  // Sample held until its slot
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_i <= in_i;
      hold_q <= in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      dropped <= 1'b0;
    end else if (load) begin
      hold_full <= 1'b0;
      dropped <= 1'b0;
    end else begin
      hold_full <= hold_full || accept;
      dropped <= dropped || drop;
    end
  end

  // Slot output
  always_ff @(posedge clk) begin
    if (load) begin
      if (accept) begin
        out_i <= in_i;
        out_q <= in_q;
      end else if (hold_full) begin
        out_i <= hold_i;
        out_q <= hold_q;
      end else begin
        out_i <= '0;
        out_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_clean <= 1'b0;
      sts_missing <= 1'b0;
      sts_phase <= 1'b0;
      sts_relock <= 1'b0;
    end else begin
      out_valid <= load;
      // a sample and no dropped valid in the slot
      out_clean <= load && taken && !dropped && !drop;
      sts_missing <= load && !taken && locked;
      sts_phase <= drop;
      sts_relock <= relock;
    end
  end

endmodule
