`timescale 1ns / 1ps

// fde_framer against a cycle model written from the Framing rules: lock on
// the first valid, drop off-phase valids, relock after four consecutive
// valids at one new phase, zero and MISSING for an empty slot.
module framer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic [1:0]  phase = '0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_clean;
  logic        sts_missing;
  logic        sts_phase;
  logic        sts_relock;

  fde_framer dut (.*);

  always #0.5 clk = ~clk;

  // Reference state
  logic        m_active;
  logic        m_locked;
  int          m_phase;
  int          m_candidate;
  int          m_count;
  logic        m_taken;
  logic        m_dropped;
  logic [31:0] m_sample;

  // Expected outputs for the next cycle
  logic        e_valid;
  logic [31:0] e_data;
  logic        e_clean;
  logic        e_missing;
  logic        e_phase;
  logic        e_relock;

  int errors = 0;
  int checks = 0;
  int slots = 0;
  int missing_seen = 0;
  int phase_seen = 0;
  int relock_seen = 0;

  task automatic model_reset();
    m_active = 1'b0;
    m_locked = 1'b0;
    m_phase = 0;
    m_candidate = -1;
    m_count = 0;
    m_taken = 1'b0;
    m_dropped = 1'b0;
    e_valid = 1'b0;
    e_clean = 1'b0;
    e_missing = 1'b0;
    e_phase = 1'b0;
    e_relock = 1'b0;
  endtask

  // One cycle of the rules, on the inputs of this cycle
  task automatic model_step();
    logic accept;
    logic drop;
    logic relock;
    accept = 1'b0;
    drop = 1'b0;
    relock = 1'b0;
    if (in_valid && m_active) begin
      if (!m_locked) begin
        m_locked = 1'b1;
        m_phase = phase;
        m_candidate = -1;
        m_count = 0;
        accept = 1'b1;
      end else if (phase == m_phase) begin
        m_candidate = -1;
        m_count = 0;
        accept = 1'b1;
      end else begin
        if (phase == m_candidate) begin
          m_count++;
        end else begin
          m_candidate = phase;
          m_count = 1;
        end
        if (m_count == 4) begin
          m_phase = phase;
          m_candidate = -1;
          m_count = 0;
          accept = 1'b1;
          relock = 1'b1;
        end else begin
          drop = 1'b1;
        end
      end
    end
    if (accept) begin
      m_sample = {in_i, in_q};
      m_taken = 1'b1;
    end
    if (drop) begin
      m_dropped = 1'b1;
    end
    e_phase = drop;
    e_relock = relock;
    e_valid = run && (phase == 2'd0);
    e_missing = 1'b0;
    e_clean = 1'b0;
    if (e_valid) begin
      e_data = m_taken ? m_sample : 32'd0;
      e_missing = !m_taken && m_locked;
      e_clean = m_taken && !m_dropped;
      m_taken = 1'b0;
      m_dropped = 1'b0;
    end
    m_active = run;
  endtask

  task automatic compare();
    checks++;
    if (out_valid !== e_valid || sts_missing !== e_missing || sts_phase !== e_phase
        || sts_relock !== e_relock || (e_valid && (out_clean !== e_clean || {out_i, out_q} !== e_data))) begin
      errors++;
      if (errors < 20) begin
        $display("%t mismatch: valid %b/%b data %h/%h clean %b/%b missing %b/%b phase %b/%b relock %b/%b",
                 $time, out_valid, e_valid, {out_i, out_q}, e_data, out_clean, e_clean,
                 sts_missing, e_missing, sts_phase, e_phase, sts_relock, e_relock);
      end
    end
    if (out_valid) slots++;
    if (sts_missing) missing_seen++;
    if (sts_phase) phase_seen++;
    if (sts_relock) relock_seen++;
  endtask

  // Stimulus: a stream at a phase with gaps, glitches and phase moves
  int stream_phase;
  int mode;
  int mode_left;
  int seed = 1;
  string dump_name;
  int dump = 0;

  task automatic drive();
    int r;
    in_valid = 1'b0;
    in_i = 16'($urandom());
    in_q = 16'($urandom());
    if (mode_left == 0) begin
      r = $urandom_range(0, 99);
      mode = (r < 50) ? 0 : (r < 65) ? 1 : (r < 80) ? 2 : (r < 92) ? 3 : 4;
      mode_left = $urandom_range(4, 120);
      if (mode == 3) begin
        stream_phase = $urandom_range(0, 3);
      end
    end
    mode_left--;
    case (mode)
      // steady stream
      0: in_valid = (phase == 2'(stream_phase));
      // stream with missing valids
      1: in_valid = (phase == 2'(stream_phase)) && ($urandom_range(0, 3) != 0);
      // stream with extra valids at other phases
      2: in_valid = (phase == 2'(stream_phase)) || ($urandom_range(0, 9) == 0);
      // a new phase, so the framer relocks
      3: in_valid = (phase == 2'(stream_phase));
      // random valids
      default: in_valid = ($urandom_range(0, 3) == 0);
    endcase
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump = $fopen(dump_name, "w");
    end
    model_reset();
    stream_phase = 2;
    mode = 0;
    mode_left = 0;

    // Two passes, each from reset: idle frame, then a random stream
    repeat (4) @(posedge clk);
    for (int pass = 0; pass < 2; pass++) begin
      rst_n = 1'b0;
      run = 1'b0;
      repeat (5) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      model_reset();
      // Frame not running: valids are ignored
      for (int c = 0; c < 20; c++) begin
        phase = 2'd0;
        in_valid = 1'b1;
        @(posedge clk);
        #0.1;
        compare();
      end
      // Frame starts with phase 0
      run = 1'b1;
      for (int c = 0; c < 40000; c++) begin
        phase = 2'(c);
        drive();
        model_step();
        @(posedge clk);
        #0.1;
        compare();
        if (dump != 0 && pass == 0) begin
          $fdisplay(dump, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", c, in_valid, dut.in_i, dut.in_q,
                    out_valid, out_i, out_q, out_clean, sts_missing, sts_phase, sts_relock);
        end
      end
    end

    if (dump != 0) begin
      $fclose(dump);
    end
    $display("framer: %0d cycles, %0d slots, %0d missing, %0d phase, %0d relock",
             checks, slots, missing_seen, phase_seen, relock_seen);
    if (errors != 0 || relock_seen == 0 || missing_seen == 0 || phase_seen == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "framer: %0d mismatches", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
