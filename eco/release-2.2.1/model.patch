--- a/model/README.rst
+++ b/model/README.rst
@@ -15,8 +15,9 @@
    * - ``fde_model.py``
      - transform engine (``xform``), beam block filter (``beam_block``,
        ``Beam``), adaptation update (``adapt_update``, ``Adaptation``),
-       error energy (``error_energy``, ``ErrorEnergy``), framer, capture
-       rotation and memory word packing
+       error energy (``error_energy``, ``ErrorEnergy``), framer, ``CTRL``
+       and ``ADAPT_STOP`` with the loop-back relock stop (``Control``),
+       capture rotation and memory word packing
    * - ``twiddle.py``
      - quarter-wave twiddle table and ``rtl/fde_twiddle_pkg.sv``
    * - ``scenario.py``
@@ -47,7 +48,9 @@
 largest recommended step. The error energy is checked at the bound of its
 saturation (sums of 2^38 - 65, 2^38 - 1, 2^38 and above), for the floor of
 the shift, for a window of -32768 on I and Q, and for a register that keeps
-its value over a window that is not valid. ``--long`` adds a run of 10,000
+its value over a window that is not valid. The relock stop is checked rule by
+rule, with a ``CTRL`` write, a ``STATUS`` clear or a ``RELOCK_STOP`` change in
+the relock's cycle. ``--long`` adds a run of 10,000
 updates with loop-back noise, which checks that the effective filter of the
 weights stays within taps 0 to 64.
 
--- a/model/fde_model.py
+++ b/model/fde_model.py
@@ -512,6 +512,59 @@
         return slots, missing, dropped
 
 
+# Control register and the loop-back relock stop
+
+CTRL_ADAPT_EN = 0xF
+CTRL_RELOCK_STOP = 1 << 4
+CTRL_RESET = CTRL_RELOCK_STOP
+STATUS_ADAPT_STOP = 1 << 19
+
+
+class Control:
+    """CTRL and STATUS.ADAPT_STOP of the sample-domain register file, one clk
+    cycle at a time. Only rst_n reaches these registers, so a fabric reset
+    alone changes nothing here."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.adapt_en = 0
+        self.relock_stop = True
+        self.adapt_stop = False
+        self.change = 0
+
+    @property
+    def ctrl(self):
+        return self.adapt_en | (CTRL_RELOCK_STOP if self.relock_stop else 0)
+
+    def cycle(self, ctrl_write=None, status_write=None, relock=False):
+        """One cycle with an optional CTRL write, an optional STATUS write
+        (ones clear) and the loop-back framer's relock. Returns the change
+        flags, the enables that the cycle changed."""
+        written = self.adapt_en if ctrl_write is None else ctrl_write & CTRL_ADAPT_EN
+        stop = relock and self.relock_stop
+
+        # A relock stop wins over a CTRL write for the enables
+        if stop:
+            self.change = self.adapt_en
+            self.adapt_en = 0
+        else:
+            self.change = self.adapt_en ^ written
+            self.adapt_en = written
+
+        # The write's RELOCK_STOP takes effect after the relock was judged
+        if ctrl_write is not None:
+            self.relock_stop = bool(ctrl_write & CTRL_RELOCK_STOP)
+
+        # A set and a clear in one cycle leave ADAPT_STOP set
+        if status_write is not None and status_write & STATUS_ADAPT_STOP:
+            self.adapt_stop = False
+        if stop and written:
+            self.adapt_stop = True
+        return self.change
+
+
 # Capture rotation and window
 
 def captured_beam(block):
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -153,6 +153,8 @@
     base_block: int = 0
     restart: int = 0
     tones: dict = field(default_factory=dict)
+    checks: list = field(default_factory=list)
+    base_entries: int = 0
 
 
 # Stimulus
@@ -160,9 +162,14 @@
 def stimulus(scn):
     """Input samples, valid words and framer-cycle streams of the four beams."""
     rng = np.random.default_rng(scn.seed)
+    more = np.random.default_rng(scn.seed + 100)
     beams = []
     for beam in range(4):
-        data = sc.make_input("qam16", rng, scn.entries)
+        # A run made longer keeps the samples of its first entries
+        data = sc.make_input("qam16", rng, scn.base_entries or scn.entries)
+        if scn.entries > data.shape[1]:
+            data = np.concatenate([data, sc.make_input("qam16", more,
+                                                       scn.entries - data.shape[1])], axis=1)
         for first, samples in scn.tones.get(beam, []):
             data[:, first:first + samples.shape[1]] = samples
         for entry in scn.marks.get(beam, []):
@@ -309,6 +316,7 @@
     applied: int
     run: bool = False
     skip: bool = False
+    closes: list = field(default_factory=list)
     valid: bool = False
     energy_sum: int = 0
     energy: int = 0
@@ -319,15 +327,33 @@
         return self.close + ENERGY_LOAD
 
 
+def align_history(scn):
+    """ALIGN in frame cycles: the value before the frame and each timed write."""
+    history = [(-BLOCK, scn.align)]
+    for e in scn.events:
+        if e.kind == WRITE and e.addr == ALIGN and e.at:
+            history.append((e.at + FRAME_OF_EDGE0 + WRITE_DELAY, e.data & 0x1FF))
+    return history
+
+
 def capture_plan(scn, block_count):
+    history = align_history(scn)
     captures = []
     for block in range(block_count):
         beam = fm.captured_beam(block)
         if beam is None:
             continue
         first_output = block * BLOCK + PKG["TOP_OUT_FIRST"]
-        slots = fm.window_slots(first_output, scn.align, WINDOW_PHASE)
+        align = [value for when, value in history if when <= block * BLOCK - 4][-1]
+        slots = fm.window_slots(first_output, align, WINDOW_PHASE)
         close = 4 * int(slots[-1]) + WINDOW_PHASE
+
+        # A write during the capture moves the window of the cancelled
+        # capture to the new value if it comes before the window starts
+        closes = [close]
+        for when, value in history:
+            if block * BLOCK - 4 <= when < 4 * int(slots[0]):
+                closes.append(close + 4 * (value - align))
         start = close + ERROR_DELAY
         send = send_cycle(start)
         applied = applied_block(send)
@@ -337,7 +363,7 @@
                                  "depends on the error pipeline" % (scn.name, block))
         done = send + PKG["UPDATE_DONE"]
         captures.append(Capture(beam, block, slots, close, start, send, done,
-                                applied))
+                                applied, closes=closes))
     return captures
 
 
@@ -367,9 +393,7 @@
     # Register writes in frame cycles
     writes = [(e.at + FRAME_OF_EDGE0 + WRITE_DELAY, e) for e in scn.events
               if e.kind == WRITE and e.at]
-    enable_changes = [[] for _ in range(4)]
-    enable = 0
-    enables = [(0, 0)]
+    ctrl_writes = []
     align_writes = []
     steps = [(0, 0)]
     channel = [fm.unity_field() for _ in range(4)]
@@ -403,15 +427,9 @@
             raise ValueError("%s: untimed write of 0x%03x after a timed event"
                              % (scn.name, e.addr))
         if e.addr == CTRL:
-            for beam in range(4):
-                if ((e.data ^ enable) >> beam) & 1:
-                    enable_changes[beam].append(when)
-            enable = e.data & 0xF
-            enables.append((when, enable))
+            ctrl_writes.append((when, e.data))
         elif e.addr == ALIGN:
             align_writes.append(when)
-            if e.at and (e.data & 0x1FF) != scn.align:
-                raise ValueError("%s: ALIGN changes mid-run" % scn.name)
         elif e.addr == STEP:
             steps.append((when, e.data & 0xFFFF))
         elif CH_DATA0 <= e.addr < CH_ADDR:
@@ -440,13 +458,45 @@
     lb_slots, lb_missing, lb_phase, lb_relock, lb_unlocked = frame(lb_valid, lb_index,
                                                                    slot_count)
     constants = [(e[1], e[2]) for e in scn.lb_events if e[0] == LB_CONSTANT]
+
+    # Enables from the CTRL writes and the loop-back relocks, each of which
+    # clears them while RELOCK_STOP is set. The generator cannot place a
+    # write into the cycle of a relock, so it keeps them apart.
+    relocks = [4 * int(slot) + 1 for slot in np.flatnonzero(lb_relock)]
+    for when in relocks:
+        check_clear(scn, when, [w for w, _ in ctrl_writes if w], "loop-back relock")
+    control = fm.Control()
+    enables = [(0, 0)]
+    controls = [(0, control.ctrl)]
+    enable_changes = [[] for _ in range(4)]
+    stops = []
+    timeline = sorted([(when, 0, data) for when, data in ctrl_writes]
+                      + [(when, 1, 0) for when in relocks])
+    for when, relock, data in timeline:
+        if relock:
+            if control.relock_stop and control.adapt_en:
+                stops.append(when)
+            change = control.cycle(relock=True)
+        else:
+            change = control.cycle(ctrl_write=data)
+        for beam in range(4):
+            if (change >> beam) & 1:
+                enable_changes[beam].append(when)
+        enables.append((when, control.adapt_en))
+        controls.append((when, control.ctrl))
+    for when, e in writes:
+        if e.addr == STATUS and e.data & fm.STATUS_ADAPT_STOP:
+            check_clear(scn, when, stops, "ADAPT_STOP clear")
+
     captures = capture_plan(scn, block_count)
     for cap in captures:
         capture_start = cap.block * BLOCK - 4
-        moments = [capture_start, cap.close, cap.start]
+        moments = [capture_start, cap.start] + cap.closes
         for when, e in writes:
             if e.addr in (CTRL, ALIGN):
                 check_clear(scn, when, moments, "write of 0x%03x" % e.addr)
+        for when in stops:
+            check_clear(scn, when, moments, "relock stop")
         valid = cap.block >= 0
         for when in align_writes + enable_changes[cap.beam]:
             if capture_start <= when <= cap.close:
@@ -535,7 +585,8 @@
         cap.energy = registers.window(cap.beam, error, cap.valid)
 
     return dict(inputs=inputs, outputs=outputs, captures=captures, windows=windows,
-                lb=(lb_missing, lb_phase, lb_relock), enables=enables)
+                lb=(lb_missing, lb_phase, lb_relock), enables=enables, controls=controls,
+                stops=stops)
 
 
 def energy_at(result, beam, when):
@@ -556,7 +607,7 @@
         when = e.at + FRAME_OF_EDGE0 + WRITE_DELAY
         if e.kind == WRITE and e.addr == STATUS:
             clears.append((when, e.data))
-        if e.kind != READ or e.what not in ("status", "updates", "energy"):
+        if e.kind != READ or e.what not in ("status", "updates", "energy", "ctrl"):
             continue
         moments = []
         value = 0
@@ -580,6 +631,13 @@
                             or abs(s - since) < WRITE_MARGIN]
                 if ((set_at > since) & (set_at < when)).any():
                     value |= 1 << bit
+            since = max([c for c, mask in clears if mask & fm.STATUS_ADAPT_STOP and c < when]
+                        or [-1])
+            for stop in result["stops"]:
+                moments += [stop] if abs(stop - when) < WRITE_MARGIN or \
+                    abs(stop - since) < WRITE_MARGIN else []
+                if since < stop < when:
+                    value |= fm.STATUS_ADAPT_STOP
             for cap in result["captures"]:
                 if cap.skip:
                     since = max([c for c, mask in clears
@@ -587,6 +645,9 @@
                     moments += [cap.start]
                     if since < cap.start < when:
                         value |= 1 << (20 + cap.beam)
+        elif e.what == "ctrl":
+            moments = [moment for moment, _ in result["controls"][1:]]
+            value = [ctrl for moment, ctrl in result["controls"] if moment <= when][-1]
         else:
             for cap in result["captures"]:
                 moments.append(cap.done)
@@ -606,6 +667,8 @@
     if with_model:
         result = simulate(scn, stims)
         expected_reads(scn, result)
+        for check in scn.checks:
+            check(scn, result)
         outputs_count = (scn.end - 64) // 4
         for beam in range(4):
             words = fm.pack(result["outputs"][beam][:, :outputs_count], 16)
@@ -783,6 +846,10 @@
     return Event(READ, at, UPDATES, what="updates")
 
 
+def ctrl_read(at):
+    return Event(READ, at, CTRL, what="ctrl")
+
+
 def scenario_pass():
     end = 5 * BLOCK
     return Scenario("pass", end=end, seed=11, entries=end // 4 + 64,
@@ -816,7 +883,13 @@
     raise ValueError("%s: block %d is not captured" % (scn.name, block))
 
 
-def scenario_align(align, seed, restart=False):
+def chain_phase(beam):
+    """Loop-back phase of a beam's transmit chain where the chains are one
+    cycle apart: 1 for the even beams, 2 for the odd ones."""
+    return 1 + (beam & 1)
+
+
+def scenario_align(align, seed, restart=False, chains_apart=False):
     end = block_edge(34, 0)
     scn = Scenario("align%d" % align, end=end, seed=seed, entries=end // 4 + 64,
                    align=align, delay=aligned_delay(align, 3), step=8192,
@@ -824,7 +897,26 @@
                    adapt_beams=0xF, converge_db=6 if align else 0, poll=256,
                    update_max=8, base_block=4)
     events = [Event(WRITE, 0, STEP, 8192), Event(WRITE, 0, ALIGN, align),
-              Event(WRITE, block_edge(2), CTRL, 0xF)]
+              Event(WRITE, block_edge(2), CTRL, 0x1F if chains_apart else 0xF)]
+    if chains_apart:
+        # The chains return one cycle apart, at phases 1 and 2 of the
+        # loop-back, which share a frame slot, so the chain delay is that of
+        # a loop-back one cycle later than phase 0. The loop-back takes the
+        # selected chain's phase 80 cycles after each switch and relocks.
+        scn.delay = aligned_delay(align, scn.lb_base + 1)
+        scn.lb_events = [(LB_PHASE, 0, chain_phase(0))]
+        for cap in capture_plan(scn, end // BLOCK + 2):
+            sample = -(-(cap.close + 80 - framer_cycle(scn.lb_base)) // 4)
+            if scn.lb_base + 4 * sample < end:
+                scn.lb_events.append((LB_PHASE, sample, chain_phase(cap.beam + 1)))
+
+        # With RELOCK_STOP set, the first switch stops adaptation. Software
+        # reads why and clears RELOCK_STOP, and adaptation then runs through
+        # a relock at every switch as in release 2.2.
+        relock = relock_cycle(scn, scn.lb_events[1][1], scn.lb_events[1][2])
+        after = relock - FRAME_OF_EDGE0 - WRITE_DELAY + WRITE_MARGIN + 8
+        events += [status_read(after), ctrl_read(after + ACCESS_CYCLES + 6),
+                   Event(WRITE, clear_edge(scn, after + ACCESS_CYCLES + WRITE_MARGIN + 16), CTRL, 0xF)]
     if restart:
         # The first access after INIT_DONE is a CH_ADDR write, which stores
         # CH_DATA0 to CH_DATA3 at their reset value of zero as beam 2's
@@ -854,8 +946,13 @@
     return scn
 
 
+# Relocks of the loop-back against register writes that the bench times to
+# the cycle, after the framer cases of the stream run, two blocks each
+RELOCK_TRIALS = 29
+
+
 def scenario_stream():
-    end = 8 * BLOCK
+    end = (8 + 2 * RELOCK_TRIALS + 4) * BLOCK
 
     # Every framer locks at a phase other than 0, the candidate phase that
     # its reset leaves, and then sees three valids at phase 0 before its own
@@ -869,13 +966,19 @@
     moves[1] += [(400, 2)]
     moves[2] += [(450, 1)]
     moves[3] += [(500, 2), (700, 1), (703, 2), (704, 1), (707, 2)]
-    events = [status_read(300),
+    # Every enable is on from the start, and none of these framer events
+    # stops adaptation. STEP stays 0, so the updates leave the weights at
+    # unity.
+    events = [Event(EARLY, 0, CTRL, 0x1F),
+              status_read(300),
               Event(WRITE, 500, STATUS, 0xFFFFFFFF),
               status_read(block_edge(5, 100)),
               Event(WRITE, block_edge(5, 400), STATUS, 0xFFFFFFFF),
-              status_read(block_edge(6, 100))]
+              status_read(block_edge(6, 100)),
+              ctrl_read(block_edge(6, 200))]
     return Scenario(
         "stream", end=end, seed=21, entries=end // 4 + 64, in_base=3,
+        base_entries=8 * BLOCK // 4 + 64,
         phases=phases,
         marks={0: [600, 1000]},
         phase_moves=moves,
@@ -885,10 +988,27 @@
         events=events, phase_beam=0, phase_shift=2, pre_valids=120)
 
 
+def relock_cycle(scn, sample, phase):
+    """Frame cycle, as the model counts it, of the relock when the loop-back
+    moves to a new phase from a sample on: the slot of the fourth valid."""
+    cycle = framer_cycle(scn.lb_base + 4 * (sample + 3) + phase)
+    return 4 * (-(-cycle // 4)) + 1
+
+
+def first_capture_after(scn, edge):
+    """First capture that starts clear after a write at an edge."""
+    when = edge + FRAME_OF_EDGE0 + WRITE_DELAY + WRITE_MARGIN
+    for cap in capture_plan(scn, (when // BLOCK) + 4):
+        if cap.block * BLOCK - 4 > when:
+            return cap
+    raise ValueError("%s: no capture after edge %d" % (scn.name, edge))
+
+
 def scenario_lpbk():
-    end = block_edge(36, 0)
+    end = block_edge(62, 0)
     align = 40
     scn = Scenario("lpbk", end=end, seed=31, entries=end // 4 + 64, align=align,
+                   base_entries=block_edge(36, 0) // 4 + 64,
                    delay=aligned_delay(align, 3), step=8192, marks={b: [100] for b in range(4)},
                    poll=256, adapt_beams=0xF)
 
@@ -901,8 +1021,27 @@
     scn.lb_events = [(1, window_sample(scn, 10, 100), 1),
                      (1, stop, 300), (3, stop + 300, 2),
                      (2, window_sample(scn, 14, 50), 1)]
+
+    # Once adaptation runs again after the alignment is found, the loop-back
+    # moves from phase 2 to 3, in the same frame slot, between two windows.
+    # The relock clears the enables, which makes the capture of block 56
+    # not valid, so its window loads no ERR_ENERGY.
+    late = (57 * BLOCK + 600 - framer_cycle(scn.lb_base + 3)) // 4 - 3
+    scn.lb_events.append((LB_PHASE, late, 3))
+    if not 57 * BLOCK + 300 < relock_cycle(scn, late, 3) < 58 * BLOCK:
+        raise ValueError("lpbk: the late relock is not between the windows of blocks 54 and 56")
+
+    # The loop-back comes back at another phase, and its relock in block 15
+    # clears every enable. The enables are written again before the capture
+    # of block 16 starts, so that the update of block 16 runs and the window
+    # of block 14 still sets SKIP.
+    relock = relock_cycle(scn, stop + 300, 2)
+    enable = clear_edge(scn, relock - FRAME_OF_EDGE0 - WRITE_DELAY + WRITE_MARGIN + 8)
+    if enable + FRAME_OF_EDGE0 + WRITE_DELAY + WRITE_MARGIN >= 16 * BLOCK - 4:
+        raise ValueError("lpbk: no room to enable again before the capture of block 16")
     scn.events = [Event(WRITE, 0, STEP, 8192), Event(WRITE, 0, ALIGN, align),
-                  Event(WRITE, clear_edge(scn, block_edge(2)), CTRL, 0xF),
+                  Event(WRITE, clear_edge(scn, block_edge(2)), CTRL, 0x1F),
+                  Event(WRITE, enable, CTRL, 0x1F),
                   status_read(block_edge(18, 0)),
                   Event(WRITE, block_edge(18, 200), STATUS, 0xFFFFFFFF),
                   Event(WRITE, clear_edge(scn, block_edge(19, 480)), ALIGN, align),
@@ -913,6 +1052,40 @@
     # disturbed and cancelled windows
     add_timed(scn, [e for block in range(9, 34, 2)
                     for e in energy_reads(scn, block_edge(block, 560))])
+
+    # The relock has moved the loop-back by one sample. Software finds the
+    # alignment again with adaptation off: it steps ALIGN, reads the
+    # ERR_ENERGY of the first window behind each step, writes the value with
+    # the least energy and enables again.
+    off = clear_edge(scn, block_edge(36, 100))
+    add_timed(scn, [Event(WRITE, off, CTRL, 0x10)])
+    last = off
+    trials = []
+    for candidate in (align + 1, align, align - 1):
+        write = clear_edge(scn, last + ACCESS_CYCLES + 8)
+        add_timed(scn, [Event(WRITE, write, ALIGN, candidate)])
+        cap = first_capture_after(scn, write)
+        read = energy_reads(scn, cap.load - FRAME_OF_EDGE0 + 80, [cap.beam])
+        add_timed(scn, read)
+        trials.append((candidate, read[0]))
+        last = read[0].at
+    best = align + 1
+    write = clear_edge(scn, last + ACCESS_CYCLES + 8)
+    enable = clear_edge(scn, write + ACCESS_CYCLES + 8)
+    add_timed(scn, [Event(WRITE, write, ALIGN, best), Event(WRITE, enable, CTRL, 0x1F)])
+    add_timed(scn, [e for block in range(53, 61, 2)
+                    for e in energy_reads(scn, block_edge(block, 560))])
+    add_timed(scn, [status_read(block_edge(61, 300)), updates_read(block_edge(61, 400)),
+                    ctrl_read(block_edge(61, 500))])
+
+    def found(scn, result):
+        energies = {candidate: read.data for candidate, read in trials}
+        if min(energies, key=energies.get) != best:
+            raise ValueError("lpbk: ERR_ENERGY after the ALIGN steps %s does not point "
+                             "to ALIGN %d" % (energies, best))
+        print("  alignment steps, ALIGN: ERR_ENERGY %s" % energies)
+
+    scn.checks.append(found)
     return scn
 
 
@@ -1092,7 +1265,7 @@
     "pass": scenario_pass,
     "workload": scenario_workload,
     "align0": lambda: scenario_align(0, 2, restart=True),
-    "align300": lambda: scenario_align(300, 3),
+    "align300": lambda: scenario_align(300, 3, chains_apart=True),
     "align511": lambda: scenario_align(511, 4),
     "stream": scenario_stream,
     "lpbk": scenario_lpbk,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,6 +10,7 @@
 
 import fde_model as fm
 import scenario as sc
+import scenarios
 
 LONG = "--long" in sys.argv
 CHAIN_TAPS = (1.0, 0.12 + 0.05j, -0.04)
@@ -331,6 +332,137 @@
         self.assertEqual(slots[0, 12], 45)
 
 
+class ControlTest(unittest.TestCase):
+
+    @staticmethod
+    def enabled(value, relock_stop=True):
+        control = fm.Control()
+        control.cycle(ctrl_write=value | (fm.CTRL_RELOCK_STOP if relock_stop else 0))
+        return control
+
+    def test_reset_values(self):
+        control = fm.Control()
+        self.assertEqual(control.ctrl, fm.CTRL_RESET)
+        self.assertEqual(fm.CTRL_RESET, 0x10)
+        self.assertFalse(control.adapt_stop)
+
+    def test_relock_with_adaptation_on(self):
+        control = self.enabled(0xF)
+        self.assertEqual(control.cycle(relock=True), 0xF)
+        self.assertEqual(control.ctrl, 0x10)
+        self.assertTrue(control.adapt_stop)
+        self.assertEqual(control.cycle(), 0)
+
+    def test_relock_with_every_enable_off(self):
+        control = fm.Control()
+        self.assertEqual(control.cycle(relock=True), 0)
+        self.assertEqual(control.ctrl, 0x10)
+        self.assertFalse(control.adapt_stop)
+
+    def test_relock_stop_off_is_release_2_2(self):
+        control = self.enabled(0x9, relock_stop=False)
+        self.assertEqual(control.cycle(relock=True), 0)
+        self.assertEqual(control.ctrl, 0x9)
+        self.assertFalse(control.adapt_stop)
+        self.assertEqual(control.cycle(ctrl_write=0x3), 0xA)
+
+    def test_clear_is_a_write_of_zero(self):
+        for value in (0x1, 0x5, 0xA, 0xF):
+            relock = self.enabled(value)
+            write = self.enabled(value)
+            self.assertEqual(relock.cycle(relock=True), write.cycle(ctrl_write=0x10))
+            self.assertEqual(relock.adapt_en, write.adapt_en)
+            self.assertEqual(relock.change, value)
+
+    def test_write_in_the_relock_cycle_loses(self):
+        # A bit that was 0 and is written 1 stays 0 and gets no change pulse,
+        # and ADAPT_STOP is set by the written value
+        control = fm.Control()
+        self.assertEqual(control.cycle(ctrl_write=0x12, relock=True), 0)
+        self.assertEqual(control.ctrl, 0x10)
+        self.assertTrue(control.adapt_stop)
+
+        # Bits that were 1 change whatever the write gives them
+        for old, new in ((0x1, 0x13), (0x1, 0x12), (0x6, 0x1F), (0x3, 0x13)):
+            control = self.enabled(old)
+            self.assertEqual(control.cycle(ctrl_write=new, relock=True), old)
+            self.assertEqual(control.adapt_en, 0)
+            self.assertTrue(control.adapt_stop)
+
+    def test_adapt_stop_needs_an_enable_after_the_cycle(self):
+        control = self.enabled(0x3)
+        self.assertEqual(control.cycle(ctrl_write=0x10, relock=True), 0x3)
+        self.assertFalse(control.adapt_stop)
+        control = fm.Control()
+        control.cycle(ctrl_write=0x10, relock=True)
+        self.assertFalse(control.adapt_stop)
+
+    def test_relock_judged_by_relock_stop_before_the_write(self):
+        control = fm.Control()
+        self.assertEqual(control.cycle(ctrl_write=0x04, relock=True), 0)
+        self.assertEqual(control.ctrl, 0x00)
+        self.assertTrue(control.adapt_stop)
+        control.cycle(ctrl_write=0x04)
+        self.assertEqual(control.cycle(relock=True), 0)
+        self.assertEqual(control.ctrl, 0x04)
+
+        control = self.enabled(0x0, relock_stop=False)
+        self.assertEqual(control.cycle(ctrl_write=0x14, relock=True), 0x4)
+        self.assertEqual(control.ctrl, 0x14)
+        self.assertFalse(control.adapt_stop)
+        self.assertEqual(control.cycle(relock=True), 0x4)
+        self.assertEqual(control.ctrl, 0x10)
+
+    def test_adapt_stop_write_one_to_clear(self):
+        control = self.enabled(0x1)
+        control.cycle(relock=True)
+        control.cycle(status_write=~fm.STATUS_ADAPT_STOP & 0xFFFFFFFF)
+        self.assertTrue(control.adapt_stop)
+        control.cycle(status_write=fm.STATUS_ADAPT_STOP)
+        self.assertFalse(control.adapt_stop)
+
+    def test_adapt_stop_clear_and_set_in_one_cycle(self):
+        control = self.enabled(0x1)
+        control.cycle(relock=True)
+        control.cycle(ctrl_write=0x11)
+        control.cycle(status_write=fm.STATUS_ADAPT_STOP, relock=True)
+        self.assertTrue(control.adapt_stop)
+        control = self.enabled(0x2)
+        control.cycle(status_write=fm.STATUS_ADAPT_STOP, relock=True)
+        self.assertTrue(control.adapt_stop)
+
+    def test_resets(self):
+        # rst_n clears both new bits; hresetn reaches no sample-domain
+        # register, so idle cycles stand for it
+        control = self.enabled(0x5)
+        control.cycle(relock=True)
+        control.cycle(ctrl_write=0x0)
+        for _ in range(4):
+            control.cycle()
+        self.assertEqual(control.ctrl, 0x00)
+        self.assertTrue(control.adapt_stop)
+        control.reset()
+        self.assertEqual(control.ctrl, 0x10)
+        self.assertFalse(control.adapt_stop)
+
+    def test_only_loop_back_relocks_stop(self):
+        # Beam relocks, off-phase and missing loop-back valids reach the
+        # register file as other status bits, and only a loop-back relock
+        # clears the enables: the framer flags relock exactly on a relock
+        cycles = list(range(2, 40, 4)) + [41] + list(range(46, 60, 4)) \
+            + list(range(73, 100, 4))
+        valid = np.zeros(100, dtype=bool)
+        valid[cycles] = True
+        data = np.zeros((2, 100), dtype=np.int64)
+        slots, missing, phase, relock, _ = scenarios.frame(valid, data, 25)
+        self.assertTrue(missing.any() and phase.any())
+        self.assertEqual(list(np.flatnonzero(relock)), [22])
+        control = self.enabled(0xF)
+        for slot in range(25):
+            control.cycle(relock=bool(relock[slot]))
+            self.assertEqual(control.adapt_en, 0xF if slot < 22 else 0)
+
+
 class EnergyTest(unittest.TestCase):
 
     @staticmethod
