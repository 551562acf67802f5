--- a/tb/README.rst
+++ b/tb/README.rst
@@ -130,8 +130,14 @@
        estimates of beam 3 follow back to back, one field with Q = -2^15.
        ``rst_n`` then falls 200 cycles into beam 2's second update, and the
        run starts again from the top and must match the model from power-up.
+       At ``ALIGN`` = 300 the transmit chains return one cycle apart (even
+       beams at loop-back phase 1, odd beams at 2), so the loop-back relocks
+       at every switch. ``CTRL`` is written 0x1F, the first switch stops
+       adaptation (``ADAPT_STOP``, ``CTRL`` reads 0x10), and software then
+       writes 0xF, after which adaptation runs through every relock as in
+       release 2.2.
    * - ``+test=ahb``
-     - ``ID`` (revision 2) while ``rst_n`` is low, ERROR for everything else
+     - ``ID`` (revision 3) while ``rst_n`` is low, ERROR for everything else
        then and during initialization, with no effect; reset values, the four
        ``ERR_ENERGY`` registers included; every read-write
        register with all-ones, zero, patterns and distinct values; a write and
@@ -154,7 +160,11 @@
        (PHASE only); beam 3 gets three valids at a new phase, one at the
        old, three at the new again (no relock).
        Valids before initialization is done are ignored. Outputs bit-exact,
-       ``STATUS`` exact before and after each clear.
+       ``STATUS`` exact before and after each clear. Every enable is on from
+       ``INIT_DONE`` (``STEP`` stays 0, so updates keep unity weights), and
+       none of these events stops adaptation. The run then goes on with 29
+       loop-back relocks against register writes placed cycle by cycle
+       (Writes in the cycle of a relock, below).
    * - ``+test=lpbk``
      - One loop-back valid dropped in beam 1's window, the loop-back stopped
        over beam 2's window and resumed at another phase, an extra off-phase
@@ -162,7 +172,15 @@
        ``ALIGN`` write while an update runs. Skipped updates, ``SKIP``,
        loop-back status bits, ``UPDATES`` and ``ERR_ENERGY`` after every
        window against the model (the disturbed windows load nothing), outputs
-       bit-exact.
+       bit-exact. ``CTRL`` is 0x1F, so the relock after the stop in block 15
+       clears every enable and sets ``ADAPT_STOP``. Software writes
+       ``CTRL`` again before the capture of block 16, which keeps the update
+       that the ``ALIGN`` write meets and the ``SKIP`` of block 14. From
+       block 36 it finds the alignment again with adaptation off: ``ALIGN``
+       41, 40 and 39, one ``ERR_ENERGY`` read after each, then 41 and the
+       enables, and the updates run again. A last relock between the windows
+       of blocks 54 and 56 stops adaptation once more, and the capture of
+       block 56, in flight at it, loads no ``ERR_ENERGY``.
    * - ``+test=step``
      - Beams 0, 2 and 3 adapting at ``STEP`` = 1 and then 65535, written
        while no update runs; beam 3's estimates written before it is enabled;
@@ -178,7 +196,11 @@
        again; ``hresetn`` alone at 20 ns with a read and then a write pending,
        accesses in the first cycle after it (ERROR), registers kept, streams
        untouched; both resets at 40 ns, the pass again. No output valid while
-       ``rst_n`` is low.
+       ``rst_n`` is low. Before ``rst_n`` alone and before ``hresetn`` alone
+       the loop-back relocks with every enable off (no ``ADAPT_STOP``) and
+       with ``CTRL`` at 0x1F (enables cleared, ``ADAPT_STOP`` set), and
+       ``CTRL`` is then written 0. ``rst_n`` returns both bits to their reset
+       values (``CTRL`` 0x10, ``ADAPT_STOP`` 0), and ``hresetn`` leaves them.
    * - ``+test=reset_sweep``
      - ``rst_n`` asserted 0 to 27 ``clk`` cycles (at 2:1; 14 ``hclk`` periods at any
        ratio) into a ``CTRL`` write and into a
@@ -211,7 +233,7 @@
        0x5A5A5A5A with a remainder below the shift), and ``hresetn`` alone
        falls between two sets of reads.
 
-The reset_random run uses ``+seed=1 +rounds=2``. All twelve take about 4 s
+The reset_random run uses ``+seed=1 +rounds=2``. All twelve take about 5 s
 on the current RTL. The bench is built with::
 
   verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module fde_tb \
@@ -378,6 +400,35 @@
 writes of one of the two passes onto the reads (the first, with the current
 RTL).
 
+Writes in the cycle of a relock
+-------------------------------
+
+A loop-back relock with ``RELOCK_STOP`` set and a register write served in
+the same cycle have defined outcomes, but the cycle in which the sample domain
+serves a write depends on the crossing. The stream run therefore places each
+write by the frame cycle in which ``hclk`` takes its address phase, relative
+to the frame cycle in which the port register holds the fourth valid at the
+new phase, and finds the offset that meets the relock from the outcomes. Each
+trial relocks the loop-back in the gap before a window, while that window's
+capture is in flight, between phases 1 to 3, which share a frame slot, so the
+window keeps its samples and its ``ERR_ENERGY`` value from the model. The
+first 13 trials write ``CTRL`` 0x10 plus the enable of the window's beam at
+offsets -10 to 2. A write served first is cleared by the relock (``CTRL``
+0x10, ``ADAPT_STOP``, no load); one served in the relock's cycle loses, with
+no change pulse (``CTRL`` 0x10, ``ADAPT_STOP``, and the window loads); one
+served after it stays (``CTRL`` with the bit, no ``ADAPT_STOP``, no load).
+Exactly one offset must give the second outcome, with the first below it and
+the third above (-4 with the current RTL). Since ``hclk`` is two ``clk``
+cycles, the address phases of a run come in frame cycles of one parity, so a
+trial picks the new phase whose parity lets it reach the offset it aims at.
+Six trials then clear ``ADAPT_STOP`` at that offset and next to it with every
+enable on, where it must stay set up to the relock's cycle and end clear after
+it, and six write the beam's enable with ``RELOCK_STOP`` 0, which in the
+relock's cycle must still stop (``CTRL`` 0, ``ADAPT_STOP``, a load) and
+next to it leave the bit set. Four last trials read ``CTRL`` with every enable
+on, which must return 0x1F up to the relock's cycle and 0x10 after it. The trials need ``hclk`` at exactly two ``clk``
+periods and are left out at other ratios.
+
 In the step run the tone burst gives the captured spectrum fields of exactly
 -2^15 in Q. Their conjugate saturates to the largest coefficient, and at a
 step of 65535 a coefficient that is off by a few LSB moves the taps and
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -18,12 +18,18 @@
   localparam logic [11:0] CH_ADDR = 12'h030;
   localparam logic [11:0] ERR_ENERGY0 = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = {16'h4644, 8'(COEF_W), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4644, 8'(COEF_W), 8'h03};
   localparam logic [31:0] MARK_SAMPLE = {16'sd16000, -16'sd16000};
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
 
+  // CTRL and STATUS fields of the loop-back relock stop
+  localparam logic [31:0] CTRL_RESET = 32'h10;
+  localparam logic [31:0] RELOCK_STOP = 32'h10;
+  localparam logic [31:0] LPBK_RELOCK = 32'h4_0000;
+  localparam logic [31:0] ADAPT_STOP = 32'h8_0000;
+
   // Minimum reset lengths of the interface description, in ns
   localparam real RST_MIN_NS = 40.0;
   localparam real HRESET_MIN_NS = 20.0;
@@ -605,7 +611,7 @@
 
   task automatic check_reset_values(input string when);
     u_ahb.read_expect(ID, ID_VALUE, '1, when);
-    u_ahb.read_expect(CTRL, 32'h0, '1, when);
+    u_ahb.read_expect(CTRL, CTRL_RESET, '1, when);
     u_ahb.read_expect(STEP, 32'h0, '1, when);
     u_ahb.read_expect(ALIGN, 32'h0, '1, when);
     u_ahb.read_expect(UPDATES, 32'h0, '1, when);
@@ -1096,7 +1102,15 @@
     u_ahb.read(FRAME, frame_first);
     frame_first_edge = now;
     last_poll = now;
-    run_events(longint'(param[P_END]));
+    if (name == "stream") begin
+      run_events(longint'(window_word[TRIAL_FIRST_WINDOW - 1][59:32]));
+      run_relock_trials();
+      while (now < t0 + longint'(param[P_END])) begin
+        @(negedge clk);
+      end
+    end else begin
+      run_events(longint'(param[P_END]));
+    end
     u_ahb.read(FRAME, frame_last);
 
     // Throughput and latency
@@ -1166,6 +1180,320 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Loop-back relocks against register writes in the same cycle
+
+  // The loop-back moves to a new phase from the next sample on and relocks
+  // on the fourth valid, which the port register holds in frame cycle fourth
+  task automatic start_relock(input int new_phase, output longint fourth);
+    int sample;
+    sample = u_chain.next_sample() + 1;
+    u_chain.move_phase(sample, new_phase);
+    fourth = longint'(param[P_LB_BASE]) + 4 * longint'(sample + 3) + longint'(new_phase) +
+             FRAME_OF_EDGE0;
+  endtask
+
+  task automatic loopback_relock(input int new_phase, output longint fourth);
+    start_relock(new_phase, fourth);
+    while (now - t0 + FRAME_OF_EDGE0 < fourth + 8) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // CTRL and ADAPT_STOP away from their reset values: a relock with every
+  // enable off stops nothing, one with adaptation on clears the enables and
+  // sets ADAPT_STOP, and RELOCK_STOP is then cleared
+  task automatic leave_reset_values(input string when);
+    longint fourth;
+    u_ahb.write(STATUS, 32'hFFFF_FFF0);
+    loopback_relock((u_chain.phase + 1) % 4, fourth);
+    u_ahb.read_expect(CTRL, CTRL_RESET, '1, {when, ": CTRL after a relock with every enable off"});
+    u_ahb.read_expect(STATUS, LPBK_RELOCK, LPBK_RELOCK | ADAPT_STOP,
+                      {when, ": STATUS after a relock with every enable off"});
+    u_ahb.write(CTRL, RELOCK_STOP | 32'hF);
+    loopback_relock((u_chain.phase + 1) % 4, fourth);
+    u_ahb.read_expect(CTRL, CTRL_RESET, '1, {when, ": CTRL after a relock with adaptation on"});
+    u_ahb.read_expect(STATUS, LPBK_RELOCK | ADAPT_STOP, LPBK_RELOCK | ADAPT_STOP,
+                      {when, ": STATUS after a relock with adaptation on"});
+    u_ahb.write(CTRL, 32'h0);
+    u_ahb.read_expect(CTRL, 32'h0, '1, {when, ": CTRL with RELOCK_STOP cleared"});
+  endtask
+
+  // Trials in the stream run, one for each window from TRIAL_FIRST_WINDOW
+  // on. The loop-back relocks in the gap before the window, while its
+  // capture is in flight, and a register write is placed around the relock
+  // in steps of one cycle. The loop-back moves within phases 1 to 3, which
+  // share a frame slot, so the window keeps its samples. The kinds are a CTRL write that sets the enable
+  // of the window's beam, a STATUS write that clears ADAPT_STOP while every
+  // enable is on, a CTRL write that sets that enable and clears
+  // RELOCK_STOP, and a CTRL read while every enable is on.
+  localparam int TRIAL_FIRST_WINDOW = 5;
+  localparam int TRIAL_ENABLE = 0;
+  localparam int TRIAL_CLEAR = 1;
+  localparam int TRIAL_KEEP = 2;
+  localparam int TRIAL_READ = 3;
+  localparam int TRIAL_ENABLE_COUNT = 13;
+  localparam int TRIAL_READ_FIRST = 25;
+  localparam int TRIAL_COUNT = 29;
+  localparam int TRIAL_ENABLE_FIRST = -10;
+
+  // Outcomes: the write served before the relock, in its cycle, after it,
+  // and for the other kinds, not in its cycle or not after it
+  localparam int WRITE_FIRST = 0;
+  localparam int SAME_CYCLE = 1;
+  localparam int RELOCK_FIRST = 2;
+  localparam int NOT_SAME = 3;
+  localparam int NOT_AFTER = 4;
+
+  int     trial_kind [TRIAL_COUNT];
+  int     trial_offset [TRIAL_COUNT];
+  int     trial_outcome [TRIAL_COUNT];
+  longint trial_address [TRIAL_COUNT];
+
+  // Frame cycle of a window's last slot
+  function automatic longint window_last(input int w);
+    return longint'(window_word[w][59:32]) + FRAME_OF_EDGE0;
+  endfunction
+
+  task automatic wait_cycle(input longint cycle);
+    while (now - t0 + FRAME_OF_EDGE0 < cycle) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // An access whose address phase hclk takes in the frame cycle given, or in
+  // the next where the edges of hclk do not allow it; returns that cycle
+  task automatic timed_access(input logic write, input logic [11:0] addr,
+                              input logic [31:0] data, input longint cycle,
+                              output longint taken, output logic [31:0] rdata);
+    longint seen;
+    forever begin
+      @(posedge hclk);
+      seen = now - t0 + FRAME_OF_EDGE0;
+      if (seen + 2 >= cycle) begin
+        break;
+      end
+    end
+    fork
+      if (write) begin
+        u_ahb.write(addr, data);
+      end else begin
+        u_ahb.read(addr, rdata);
+      end
+      begin
+        @(negedge hclk);
+        @(posedge hclk);
+        taken = now - t0 + FRAME_OF_EDGE0;
+      end
+    join
+  endtask
+
+  // The fourth valid at a new phase comes in a frame cycle of that phase's
+  // parity, and the address phases of one run all come in frame cycles of
+  // one parity
+  function automatic bit offset_fits(input int phase, input int target,
+                                     input longint address_parity);
+    return ((longint'(param[P_LB_BASE]) + longint'(phase) + FRAME_OF_EDGE0 + longint'(target) -
+             address_parity) % 2 + 2) % 2 == 0;
+  endfunction
+
+  task automatic relock_trial(input int k, input int kind, input int target,
+                              input longint address_parity);
+    int w;
+    int beam;
+    int phase;
+    longint gap_first;
+    longint fourth;
+    longint taken;
+    logic [31:0] energy_before;
+    logic [31:0] energy_after;
+    logic [31:0] ctrl;
+    logic [31:0] status;
+    logic [31:0] bit_on;
+    logic [31:0] read;
+    bit loaded;
+    w = TRIAL_FIRST_WINDOW + k;
+    beam = int'(window_word[w][61:60]);
+    bit_on = 32'(1) << beam;
+    gap_first = window_last(w - 1);
+
+    // A phase for the relock whose parity lets the write's address phase
+    // come exactly at the offset asked for. Phase 2 is the only even one, so
+    // the loop-back first leaves it where it must come back to it.
+    phase = u_chain.phase % 3 + 1;
+    if (address_parity >= 0 && !offset_fits(phase, target, address_parity)) begin
+      phase = phase % 3 + 1;
+    end
+    wait_cycle(gap_first + 80);
+    if (address_parity >= 0 && !offset_fits(phase, target, address_parity)) begin
+      loopback_relock(1, fourth);
+      phase = 2;
+    end
+
+    // Enables as the kind needs them, and the beam's register before its
+    // window
+    wait_cycle(gap_first + 120);
+    u_ahb.write(CTRL, (kind == TRIAL_CLEAR || kind == TRIAL_READ) ? RELOCK_STOP | 32'hF : RELOCK_STOP);
+    u_ahb.write(STATUS, 32'hFFFF_FFF0);
+    u_ahb.read(ERR_ENERGY0 + 12'(4 * beam), energy_before);
+    if (energy_before === window_word[w][31:0]) begin
+      $error("relock trial %0d: ERR_ENERGY%0d holds the value of the coming window already", k,
+             beam);
+    end
+
+    // Relock in the middle of the gap
+    wait_cycle(gap_first + 300);
+    start_relock(phase, fourth);
+    case (kind)
+      TRIAL_ENABLE: timed_access(1'b1, CTRL, RELOCK_STOP | bit_on, fourth + target, taken, read);
+      TRIAL_CLEAR: timed_access(1'b1, STATUS, ADAPT_STOP, fourth + target, taken, read);
+      TRIAL_READ: timed_access(1'b0, CTRL, '0, fourth + target, taken, read);
+      default: timed_access(1'b1, CTRL, bit_on, fourth + target, taken, read);
+    endcase
+    if (fourth + target > gap_first + 700 || fourth + target < gap_first + 200) begin
+      $error("relock trial %0d: the relock is not inside the gap between windows", k);
+    end
+
+    // After the window's load: its register, CTRL and ADAPT_STOP
+    wait_cycle(window_last(w) + longint'(param[P_ENERGY_LOAD]) + 8);
+    u_ahb.read(ERR_ENERGY0 + 12'(4 * beam), energy_after);
+    u_ahb.read(CTRL, ctrl);
+    u_ahb.read(STATUS, status);
+    loaded = energy_after === window_word[w][31:0];
+    if (!loaded && energy_after !== energy_before) begin
+      $error("relock trial %0d: ERR_ENERGY%0d reads 0x%08h, neither 0x%08h before nor 0x%08h of the window",
+             k, beam, energy_after, energy_before, window_word[w][31:0]);
+    end
+    trial_kind[k] = kind;
+    trial_offset[k] = int'(taken - fourth);
+    trial_address[k] = taken;
+    if (address_parity >= 0 && trial_offset[k] != target) begin
+      $error("relock trial %0d: address phase %0d cycles after the fourth valid, not %0d", k,
+             trial_offset[k], target);
+    end
+    trial_outcome[k] = -1;
+    case (kind)
+      TRIAL_ENABLE: begin
+        if (ctrl == RELOCK_STOP && status[19] && !loaded) trial_outcome[k] = WRITE_FIRST;
+        if (ctrl == RELOCK_STOP && status[19] && loaded) trial_outcome[k] = SAME_CYCLE;
+        if (ctrl == (RELOCK_STOP | bit_on) && !status[19] && !loaded) trial_outcome[k] = RELOCK_FIRST;
+      end
+      TRIAL_CLEAR: begin
+        if (ctrl == RELOCK_STOP) trial_outcome[k] = status[19] ? NOT_AFTER : RELOCK_FIRST;
+      end
+      TRIAL_READ: begin
+        if (ctrl == RELOCK_STOP && status[19] && read == (RELOCK_STOP | 32'hF)) trial_outcome[k] = NOT_AFTER;
+        if (ctrl == RELOCK_STOP && status[19] && read == RELOCK_STOP) trial_outcome[k] = RELOCK_FIRST;
+      end
+      default: begin
+        if (ctrl == 32'h0 && status[19] && loaded) trial_outcome[k] = SAME_CYCLE;
+        if (ctrl == bit_on && !status[19] && !loaded) trial_outcome[k] = NOT_SAME;
+      end
+    endcase
+    $display("relock trial %0d: kind %0d, beam %0d, address phase %0d cycles after the fourth valid, CTRL 0x%02h, ADAPT_STOP %0d, ERR_ENERGY %s, outcome %0d",
+             k, kind, beam, trial_offset[k], ctrl, status[19], loaded ? "loaded" : "kept",
+             trial_outcome[k]);
+    if (trial_outcome[k] < 0) begin
+      $error("relock trial %0d: no outcome of the function fits", k);
+    end
+    u_ahb.write(CTRL, RELOCK_STOP);
+  endtask
+
+  // The CTRL writes that set an enable find the one offset at which the
+  // write is served in the relock's cycle: the enable stays 0, ADAPT_STOP is
+  // set, and the window still loads. Earlier writes are served first, later
+  // ones after the relock. The other kinds then aim at that offset.
+  task automatic run_relock_trials();
+    int same;
+    int first_after;
+    int last_before;
+    int seen [4];
+    int clear_steps [6];
+    int keep_steps [6];
+    int read_steps [4];
+    longint address_parity;
+    clear_steps = '{0, 1, -1, 0, 1, 0};
+    keep_steps = '{0, -1, 0, 1, 0, 0};
+    read_steps = '{0, 1, -1, 0};
+    if (hclk_period != 2.0 * clk_period) begin
+      $display("relock trials not run: they need hclk at exactly two clk periods");
+      return;
+    end
+    if (window_total < TRIAL_FIRST_WINDOW + TRIAL_COUNT) begin
+      $error("%s: %0d windows, the relock trials need %0d", vector_dir, window_total,
+             TRIAL_FIRST_WINDOW + TRIAL_COUNT);
+      return;
+    end
+    same = 1000;
+    relock_trial(0, TRIAL_ENABLE, TRIAL_ENABLE_FIRST, -1);
+    address_parity = trial_address[0] % 2;
+    for (int k = 1; k < TRIAL_ENABLE_COUNT; k++) begin
+      relock_trial(k, TRIAL_ENABLE, TRIAL_ENABLE_FIRST + k, address_parity);
+    end
+    last_before = -1000;
+    first_after = 1000;
+    for (int k = 0; k < TRIAL_ENABLE_COUNT; k++) begin
+      case (trial_outcome[k])
+        WRITE_FIRST: last_before = (trial_offset[k] > last_before) ? trial_offset[k] : last_before;
+        RELOCK_FIRST: first_after = (trial_offset[k] < first_after) ? trial_offset[k] : first_after;
+        SAME_CYCLE: begin
+          if (same != 1000 && same != trial_offset[k]) begin
+            $error("relock trials: writes at offsets %0d and %0d both served in the relock's cycle",
+                   same, trial_offset[k]);
+          end
+          same = trial_offset[k];
+        end
+        default: ;
+      endcase
+    end
+    if (same == 1000 || last_before != same - 1 || first_after != same + 1) begin
+      $error("relock trials: write first up to offset %0d, same cycle at %0d, relock first from %0d",
+             last_before, same, first_after);
+      return;
+    end
+    $display("relock trials: a write whose address phase comes %0d cycles after the fourth valid at the new phase is served in the relock's cycle",
+             same);
+
+    // Clears of ADAPT_STOP in, before and after the relock's cycle, and
+    // writes that clear RELOCK_STOP in it and next to it
+    for (int k = TRIAL_ENABLE_COUNT; k < TRIAL_READ_FIRST; k++) begin
+      int pair;
+      pair = (k - TRIAL_ENABLE_COUNT) / 2;
+      if ((k - TRIAL_ENABLE_COUNT) % 2 == 0) begin
+        relock_trial(k, TRIAL_CLEAR, same + clear_steps[pair], address_parity);
+      end else begin
+        relock_trial(k, TRIAL_KEEP, same + keep_steps[pair], address_parity);
+      end
+    end
+
+    // Reads in, before and after the relock's cycle return the values before
+    // the cycle up to it
+    for (int k = TRIAL_READ_FIRST; k < TRIAL_COUNT; k++) begin
+      relock_trial(k, TRIAL_READ, same + read_steps[k - TRIAL_READ_FIRST], address_parity);
+    end
+
+    seen = '{0, 0, 0, 0};
+    for (int k = TRIAL_ENABLE_COUNT; k < TRIAL_COUNT; k++) begin
+      if (trial_kind[k] == TRIAL_CLEAR || trial_kind[k] == TRIAL_READ) begin
+        if (trial_outcome[k] != ((trial_offset[k] <= same) ? NOT_AFTER : RELOCK_FIRST)) begin
+          $error("relock trial %0d: kind %0d at offset %0d gives outcome %0d", k, trial_kind[k],
+                 trial_offset[k], trial_outcome[k]);
+        end
+        seen[trial_kind[k] == TRIAL_READ ? 3 : 0] += int'(trial_offset[k] == same);
+      end else begin
+        if (trial_outcome[k] != ((trial_offset[k] == same) ? SAME_CYCLE : NOT_SAME)) begin
+          $error("relock trial %0d: RELOCK_STOP cleared at offset %0d gives outcome %0d", k,
+                 trial_offset[k], trial_outcome[k]);
+        end
+        seen[1] += int'(trial_offset[k] == same);
+        seen[2] += int'(trial_offset[k] != same);
+      end
+    end
+    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0 || seen[3] == 0) begin
+      $error("relock trials: a clear of ADAPT_STOP, a write of RELOCK_STOP or a read in the relock's cycle not reached");
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
   // Register port: reset values, every register, every ERROR case
 
   task automatic run_ahb();
@@ -1175,7 +1503,7 @@
     logic [31:0] rw_mask [7];
     logic [31:0] value;
     rw_addr = '{CTRL, STEP, ALIGN, CH_DATA0, CH_DATA0 + 12'h4, CH_DATA0 + 12'h8, CH_DATA0 + 12'hC};
-    rw_mask = '{32'hF, 32'hFFFF, 32'h1FF, '1, '1, '1, '1};
+    rw_mask = '{32'h1F, 32'hFFFF, 32'h1FF, '1, '1, '1, '1};
 
     // Fabric domain up, sample domain in reset: ID only
     rst_n = 1'b0;
@@ -1393,6 +1721,7 @@
     check_outputs_complete();
     u_ahb.write(STEP, 32'h1234);
     u_ahb.write(ALIGN, 32'h055);
+    leave_reset_values("before rst_n alone");
 
     // rst_n alone at its minimum length, with traffic on every port and a
     // register read pending; ID still answers and the rest gets ERROR
@@ -1416,6 +1745,7 @@
     pass_after_reset(1'b1, "after rst_n alone");
     u_ahb.write(STEP, 32'h4321);
     u_ahb.write(ALIGN, 32'h055);
+    leave_reset_values("before hresetn alone");
 
     // hresetn alone at its minimum length mid-pass, with a read pending; the
     // streams go on, and the first access after it works
@@ -1427,6 +1757,8 @@
     release_with_access(asserted, HRESET_MIN_NS, 1'b0, 1'b1, STEP, 1'b0, '0, resp, data);
     check_first_access(resp, "STEP read in the first cycle after hresetn");
     u_ahb.read_expect(STEP, 32'h4321, '1, "STEP after hresetn alone");
+    u_ahb.read_expect(CTRL, 32'h0, '1, "CTRL after hresetn alone");
+    u_ahb.read_expect(STATUS, ADAPT_STOP, ADAPT_STOP, "ADAPT_STOP after hresetn alone");
 
     // hresetn with a write pending: it takes effect or not
     fork
@@ -1531,12 +1863,12 @@
         wait_until_ns(asserted + RST_MIN_NS);
         release_rst();
         wait_init();
-        u_ahb.read_expect(CTRL, 32'h0, '1, what);
+        u_ahb.read_expect(CTRL, CTRL_RESET, '1, what);
         u_ahb.read_expect(STEP, 32'h0, '1, what);
       end
     end
     repeat (200) @(negedge clk);
-    u_ahb.read_expect(CTRL, 32'h0, '1, "CTRL at the end of the sweep");
+    u_ahb.read_expect(CTRL, CTRL_RESET, '1, "CTRL at the end of the sweep");
     $display("reset sweep: reads %0d ERROR %0d OKAY, writes %0d ERROR %0d OKAY", outcome[0][0],
              outcome[0][1], outcome[1][0], outcome[1][1]);
     if (outcome[0][0] == 0 || outcome[0][1] == 0 || outcome[1][0] == 0 || outcome[1][1] == 0) begin
--- a/tb/fde_tb_txchain.sv
+++ b/tb/fde_tb_txchain.sv
@@ -19,7 +19,7 @@
   timeprecision 1ps;
 
   localparam int ENTRIES = 16384;
-  localparam int EVENTS = 16;
+  localparam int EVENTS = 64;
   localparam int TAPS = 3;
   localparam int WINDOW = 192;
 
@@ -48,6 +48,7 @@
   // m to m+191 instead of the chain output.
   logic [63:0] event_word [EVENTS];
   int          event_count = 0;
+  int          loaded_count = 0;
 
   task automatic load_events(input string path, input int entries);
     if (entries > EVENTS) begin
@@ -57,8 +58,24 @@
       $readmemh(path, event_word, 0, entries - 1);
     end
     event_count = entries;
+    loaded_count = entries;
   endtask
 
+  // Phase moves that a run adds while it goes, kept until the next arm()
+  task automatic move_phase(input int sample, input int new_phase);
+    if (event_count >= EVENTS) begin
+      $error("txchain: more than %0d loop-back events", EVENTS);
+      return;
+    end
+    event_word[event_count] = {4'd3, 28'(sample), 32'(new_phase)};
+    event_count++;
+  endtask
+
+  // First loop-back sample whose valid is still to come
+  function automatic int next_sample();
+    return int'((now + 1 - first_edge) / 4) + 1;
+  endfunction
+
   task automatic arm();
     for (int b = 0; b < 4; b++) begin
       count[b] = 0;
@@ -66,6 +83,7 @@
     running = 1'b0;
     sent = 0;
     phase = 0;
+    event_count = loaded_count;
     armed = 1'b1;
   endtask
 
