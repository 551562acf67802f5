Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases was raised later against
the plan and the requirements. Each row gives the failing case, its severity,
the fix taken (or the reason for none) and the test or run that covers it.
The last section gives the state of each covering test or run on the
build that the README names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01
     - The loop-back select and the captured block followed the block index,
       while the capture window moves by 2,044 cycles over ``ALIGN`` 0 to 511.
       At ``ALIGN`` = 300 the end of beam 2's window came from beam 3, and
       the single error memory was overwritten or read stale.
     - high
     - Every update is timed from its capture window. Captured blocks are two
       blocks apart, so windows open exactly 1,536 cycles apart for any
       ``ALIGN``. ``lpbk_sel`` moves as a window closes, 768 cycles before
       the next opens, and the update starts when its window closes.
     - bench runs of adaptation at ``ALIGN`` = 0, a middle value and 511
       against the model
   * - DR-02
     - After reset the first block read ring words that nothing had written,
       so in four-state simulation the first block and every update using it
       were unknown for good.
     - medium
     - Initialization writes zeros into each ring and output memory and unity
       into weights, taps and channel estimates before the frame starts.
     - four-state reset simulation; gate-level runs from random and all-ones
       starts
   * - DR-03
     - The half-rate last forward stage needs two products a cycle in the
       beam and four in the adaptation partition, and one multiplier gave a
       block of 832 cycles.
     - medium
     - All four multipliers serve the last stage, where the twiddles are 1.
     - ``FIGURE block_cycles`` of the workload run (goal 768)
   * - DR-04
     - The update interval is exactly eight blocks with no margin, and the
       first update of beam 3 comes 10 to 13 blocks after reset.
     - medium
     - The limit holds between successive updates once a beam has had its
       first. Nothing may delay an update: the engine has priority over
       channel-estimate writes.
     - ``FIGURE update_blocks`` of the workload run (goal 8), and a run that
       writes channel estimates during updates
   * - DR-05
     - After a sample-domain reset alone, software could write channel
       estimates that the unity fill then overwrote, and read enables that
       were no longer in effect.
     - high
     - Sample-domain accesses get ERROR until initialization is done.
       Registers are read through the crossing, so no stale fabric copy
       exists. Adaptation is off after reset.
     - reset runs with an access in the first cycle after each reset ends and
       during initialization
   * - DR-06
     - ``scan_en`` was held in both modes, which sign-off rejects, and the
       scan-enable transition was never timed.
     - high
     - In ``shift`` only ``scan_mode`` is held (at 1), and ``scan_en`` is
       timed under the scan port budget.
     - ``signoff run --early`` on every level, in both modes
   * - DR-07
     - The 17-bit accumulators lose any correction under one LSB and wrap at
       a large step.
     - medium
     - The width is fixed by the 256x34 tap sets. Each correction is rounded
       to nearest and the sum saturates. The specification gives the step
       range and the smallest correction held.
     - model and bench runs at the smallest and largest step
   * - DR-08
     - An update had no validity: the first slots after reset, a lost or
       stopped loop-back valid, or an ``ALIGN`` change fed it wrong data.
     - medium
     - Each capture carries a valid bit (see the specification). An update
       whose bit is clear is not run and sets ``SKIP``.
     - bench runs with a dropped and a stopped loop-back valid and an
       ``ALIGN`` write mid-update
   * - DR-09
     - The locked cell counts are twice the planned sizes, so the size check
       allows three times the plan.
     - high as reported
     - No change: the counts are ceilings, because synthesis settings alone
       move the count by half. The count is measured at the first synthesis
       and ``COEF_W`` is set to come nearest the plan.
     - cell counts in runs/ at the first synthesis and after ``COEF_W`` is
       set
   * - DR-10
     - Adding SRAM power on top of the Liberty counted 4.3 mW per SRAM against
       the requirement's 1.5 mW.
     - medium
     - No SRAM power is added. SRAM clocks are not gated, so each draws the
       Liberty's figure, the stricter case. From release 2.1 the clocks are
       gated and sign-off's drop analysis adds the estimate to each macro,
       which is then the stricter case.
     - sign-off power and IR at each level
   * - DR-11
     - At the stated sizes the partitions were over 52% and the outline did
       not add up.
     - medium
     - Partition sizes and the outline are derived in the specification from
       measured areas.
     - own utilization and channel-width script on the placed design
   * - DR-12
     - With M6 and M8 both horizontal and no M7 straps, the drop along a
       partition's M6 straps appeared in neither level's IR figure.
     - medium
     - The top runs M7 straps over the partitions and lands on their M6
       straps at every crossing. Each partition's IR run is fed only at those
       sites.
     - sign-off IR at each level with feed points at the via sites
   * - DR-13
     - Wire delay does not scale with the corner while buffer delay at FF is
       0.55 of SS, so a top tree balanced at SS with buffers near the root is
       50 to 65 ps skewed at FF.
     - medium
     - The top's own flops are fed through wire comparable to the
       partitions', and skew is held at SS and FF.
     - own clock report at SS and FF, flat over both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-14
     - Rounding each frequency-domain correction leaves about 0.29 LSB rms per
       bin and update, three quarters of it in taps 65 to 255, which the
       gradient constraint never corrects. It grows as a random walk (about
       780 LSB rms after a minute), and the filter outgrows the 65 taps that
       overlap-save allows.
     - high
     - The accumulators hold the 65 time-domain taps, and the weights are
       their forward transform (equal by linearity, no extra transform). Taps
       65 to 255 are never stored, so nothing builds up there.
     - model run of 10,000 updates showing no energy outside the 65 taps;
       bench outputs bit-exact to that model
   * - DR-15
     - With 540 ps of clock insertion, a 500 ps output budget on
       ``lpbk_sel`` leaves no time if the budget counts from the clock
       source.
     - medium
     - No change: port budgets count from the mean clock arrival at the
       registers, so insertion delay cancels; what remains is the port
       register's distance from the mean, which sign-off bounds.
     - sign-off slack and port skew in ``func`` at SS and FF
   * - DR-16
     - The assertion of ``rst_n`` reached running fabric-side logic through an
       asynchronous-assert synchronizer, so one flop could see it a cycle
       before another and give a malformed response.
     - high
     - In ``hclk`` the synchronized ``rst_n`` passes through a further
       ``fde_sync``, so its assertion is synchronous, and the minimum
       ``rst_n`` length covers it.
     - bench reset run asserting ``rst_n`` in each cycle of an AHB transfer
   * - DR-17
     - A register write pending when ``rst_n`` asserts kept its request high
       and took effect after the reset, so an enable was 1 while software
       read 0.
     - high
     - The fabric side of the crossing returns to idle on the synchronized
       ``rst_n`` and ends the pending access with ERROR, without effect.
     - bench reset run with ``rst_n`` during a pending ``CTRL`` write
   * - DR-18
     - Nothing said when a beam learns its input phase, so a router that
       restarts a stream at a new phase was either silenced until reset or
       moved the latency unannounced.
     - medium
     - The first valid locks the phase; four consecutive valids at one new
       phase relock it and set ``IN_RELOCK``. The latency moves by the phase
       difference (0 to 3 cycles), as the specification states. The loop-back
       follows the same rule.
     - bench stream run with a phase change mid-stream

Review of the changed plan
--------------------------

The specification changed the plan in five places: accumulation on the
time-domain taps, framing in the top, registers read through the crossing,
the output memory as a ring, and a frame that starts after initialization.
These were reviewed in the same way, from the requirements, the plan and the
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-19
     - A loop-back that never locks gives zero samples without MISSING, so
       every window counted as valid, e = d, and tap 0 grew by 512 LSB an
       update until it saturated at 2.0 (+6 dB on a live beam).
     - high
     - A window is valid only if the loop-back framer was locked throughout
       it.
     - bench stream run with a stopped loop-back valid
   * - DR-20
     - An ``ALIGN`` write from 511 to 0 made the windows of two captures in
       flight overlap, and 74 of 192 error samples of a valid update were
       overwritten.
     - medium
     - ``ALIGN`` is taken when a capture starts, and a write cancels every
       capture in flight, which then streams no error.
     - bench run with an ``ALIGN`` write mid-update
   * - DR-21
     - In the first block period the last inverse stage read a working set
       that nothing had written and sent 192 unknown samples on every beam.
     - medium
     - The output-memory writes of that period are suppressed, so the
       streams carry the initialization zeros.
     - four-state reset simulation; bench outputs from reset
   * - DR-22
     - The forward transform keeps its coherent gain, so narrowband inputs
       clip: a -12 dBFS signal in a quarter of the band gives -31 dB of
       error.
     - medium
     - No change to the data path; the specification states the supported
       input (at least 60% of the band at -12 dBFS or below).
     - model runs
   * - DR-23
     - An access whose acknowledge is already crossing back when ``rst_n``
       asserts ends with OKAY, against the rule that a pending access ends
       with ERROR.
     - medium
     - The interface states that such an access ends with OKAY or ERROR, the
       order being free; the reset undoes a write either way.
     - bench reset run sweeping ``rst_n`` over a transfer
   * - DR-24
     - Round half up moves a tap on a gradient of +1 but not -1 at a step of
       8192, a slight positive bias.
     - low
     - No change; the specification states both thresholds.
     - model runs at the smallest and largest step
   * - DR-25
     - With ``clk`` stopped and ``rst_n`` high, every sample-domain access
       waits for ever.
     - low
     - Integration rule: ``rst_n`` is held low while ``clk`` is stopped.
     - integration notes
   * - DR-26
     - A write of ``CTRL`` that leaves a beam's bit unchanged invalidated its
       capture under one reading, which with writes every few blocks stops
       all updates.
     - medium
     - Only a change of a beam's bit invalidates its captures.
     - bench adaptation runs with ``CTRL`` rewrites

Floorplan and power grid
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-27
     - Fed only where the top's M7 straps land on its M6 straps, a beam's
       edge column of working banks (four 64x28 at the Liberty's 2.84 mW,
       0.041 mA/um2) lay 8.1 um from the nearest VSS feed. An M6 strap fed
       from one end drops about 9.4 mV (1.3%) there, which with the measured
       0.52% is 1.9% against the 0.75% share. The adaptation partition's
       banks reach about 1.1%.
     - high
     - M7 pairs every 5.4 um (half the feed pitch) over the whole block and
       partition M6 straps at 2.7 um, derived under Power grid in the
       specification (about 0.63%). Each partition's drop analysis is fed
       only at the via sites, which ``flow/feed_sites.tcl`` reads from the
       routed top.
     - sign-off ir of each partition with its feed sites
   * - DR-28
     - A bump array feeding the kit's M8 and M9 alone at 242.6 mW spreads to
       1.75% at about 62 um per net, 1.4% to 2.4% in all at 40 um once the
       M7 segment, the M6-M7 vias and the M8 run at a bank column are added,
       and about 15% at a C4 pitch of 150 um.
     - high
     - The top is fed over its M9 supply pins, the usual block-level
       assumption: the chip's grid delivers the supply to every M9 strap and
       keeps its own drop budget. Stated in the specification and the
       integration notes.
     - sign-off ir of the top; integration notes
   * - DR-29
     - The 54.54 um north channel was 24% of the die at about 7% cell
       density, because the beam width was tied to a feed pitch of
       10.368 um. The outline carried about 12,000 um2 that no partition or
       logic needed.
     - high
     - Feed pitch 10.8 um, beam five pitches (54.0 um) wide, north channel
       sized from its buses (11.88 um), outline 334.8 x 209.52 um
       (70,147 um2, aspect 1.598), derived under Floorplan in the
       specification. The channel check judges every gap along a partition
       edge, the north channel included.
     - sign-off goals ``die_area_um2`` and ``outline_aspect``;
       ``make check-floorplan``

Release 1.1: error energy readout
---------------------------------

The readout of release 1.1 changes the top after its layout was frozen, so
its cases were worked through the same way before the change was laid out:
the register read path, the north channel and the clock of the new flops, and
the cases that software sees. These rows were numbered DR-30 to DR-33 in
release 1.1, and became DR-35 to DR-38 when the speed grade's review took
DR-30 to DR-34.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-35
     - Read through the register file's mux, the four energy registers add
       128 bits to the read path, whose gates sit where the channel above
       ``u_adapt`` is already half full (x = 120 to 165 um). Placed there by
       the nearest-neighbour rule, the new logic overflowed global routing
       by 49,134 tracks; kept in two fences it still left 33 router faults
       at the channel's west corner, where the wires from below ``u_adapt``
       turn in.
     - high
     - The read selects one word inside ``fde_err_energy`` and ORs it into
       the read data. The squarer and accumulator are fenced below
       ``u_adapt`` at its east end, the energy registers and the gates that
       read only them in the empty east end of the channel, so one word and
       the accumulator's value rise in the east column.
     - ECO stage routed without a fault; sign-off ``routing`` and ``drc``
   * - DR-36
     - New flops hung in groups of 16 on buffers beside the nearest leaf of
       the sample clock reached 501 ps at SS, a skew of 165 ps against the
       specification's 100 ps.
     - high
     - A tree for each fence's flops, rooted two levels above the nearest
       start flop, so that the new flops arrive with their neighbours.
     - ``make flat-timing`` (skew and insertion)
   * - DR-37
     - ``err_run`` carries the beam's enable, so a load on it would never
       measure a disabled beam, and a window made not valid mid-way would
       still have loaded if judged at its first sample.
     - medium
     - The error stream carries the window's validity without the enable
       (``err_ok``), judged at the last sample, as ``SKIP`` is.
     - bench run ``energy``
   * - DR-38
     - A read that meets the load in the same cycle could return either
       window's value.
     - low
     - The register loads at the end of *W* + 769; a read served in that
       cycle returns the previous value, stated in the interface document.
     - bench run ``energy`` (reads in the load cycle and the next)

Release 2.0: speed grade 1.1 GHz
--------------------------------

The plan for the 1.1 GHz grade was reviewed the same way before any change:
where the time must come from, what an added register would move, and what
the testbench cannot see at the new clock ratio.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-30
     - The plan took the time from the partitions' port budgets, but every
       flat path across a partition boundary had more than 280 ps at 1.0 ns.
       The flat worst (+25.9 ps) lies inside a partition and becomes about
       -65 ps at 0.909 ns, and the top's squarer (``u_err_energy.operand`` to
       ``square``, +69.7 ps alone) about -21 ps. Splitting the budgets again
       recovers nothing.
     - high
     - The work list is every flat endpoint under +91 ps at 1.0 ns plus a
       crosstalk margin of 10 ps (``runs/timing-1g1-start.rst``). Means in
       order: SLVT, sizing, restructuring, retiming, useful skew. The budget
       split follows the period and stays bookkeeping.
     - timing of release 1.1's layouts at 0.909 ns, flat and by class; each
       level placed at 0.909 ns; ``make flat-timing`` at both grades
   * - DR-31
     - A register added in the transform engine moves ``BEAM_OUT_LOCAL``, so
       the first output, the capture windows and the error pairing move. The
       locked vectors fix the first output and the energy load cycle, and the
       router's delay matching would change.
     - high
     - The port timing of release 1.1 holds cycle for cycle. A register is
       added only where the schedule absorbs it and no port-visible cycle
       moves.
     - the locked testbench, every run, on the RTL and in sign-off's bench
       and gatesim at both grades
   * - DR-32
     - The plan counted 176 spare cycles in an update, but the built update
       ends by cycle 1,430 of 1,536 (106 spare), and each register in the
       shared engine costs 12 of them. A fourth multiplier stage lands the
       second product of the last forward stage on the next butterfly's
       first.
     - medium
     - Budgets are counted against 64 spare cycles a block (beam) and 106 an
       update (adaptation), each engine register in both partitions.
       Multiplier stages come in pairs or with a holding stage.
     - workload figures ``block_cycles`` and ``update_blocks``; the
       specification's Speed grades section
   * - DR-33
     - The outline is full (334.8 x 209.52 um), and the floorplan script
       derived a partition's height from its area at 52%, so a register stage
       over the multipliers' products would either break the outline or raise
       utilization.
     - medium
     - Partition outlines are fixed at release 1.1's. Footprint-neutral means
       first, and utilization is reported against the 52% that sized the
       outlines.
     - sign-off ``frozen`` (ports, pins, pin order, outline) against the 1.1
       top; ``make check-floorplan`` on each placed level
   * - DR-34
     - The locked testbench runs ``hclk`` at twice the ``clk`` period with a
       fixed phase, so neither grade's real ratio (0.909 or 1.0 ns against
       2.0 ns, with a drifting phase) is simulated, and the top's constraints
       bounded the crossings and resets at a literal 1,000 ps.
     - medium
     - A unit test of the crossing and the AHB-Lite slave at both ratios with
       a drifting phase and a reset in each cycle of a transfer; each grade's
       constraints write their own bounds. In release 2.0.1 the top-level
       testbench takes ``hclk``'s period, and the workload runs at both
       grades' real clocks in ``make sim`` and in sign-off's power check.
     - ``make crossing`` and ``make crossing-faults``; ``signoff run --early``
       and the whole run's exceptions check at both grades; ``make sim``
       (workload at 0.909 and 1.0 ns against 2.0 ns) and ``make
       sim-ratio-faults``

Release 2.1: SRAM clock gating and area recovery
------------------------------------------------

The plan to gate every SRAM clock and to bring the partitions back to the utilization that
sized their outlines was reviewed against the flow and the RTL of release 2.0.1 before any
change, in ordinary operation, at reset, in scan and against the timing, skew, area, IR and
power budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-39
     - The clock-tree stage takes each SRAM clock pin off its net and later feeds it through
       a buffer from the nearest net that drives flops. With the gate in the wrapper the
       recorded net is the gate's output, which drives nothing once the pin is off it, so no
       leaf is found and the stage stops. Handing the gates to the tree builder instead hung
       them on the root net at 0.909 ns and clocked three SRAMs 110 ps early.
     - high
     - The gate takes the place of the SRAM clock buffer: its clock pin leaves the net while
       the tree is built, then the gate is placed at the macro's clock pin and fed from the
       net that feeds the nearest leaf buffer. The tree builder never sees the gates.
     - the clock report of each level (every SRAM clock pin with its gate, at SS and FF);
       ``make sram-gates``; ``make flat-timing`` at both grades
   * - DR-40
     - The wrapper's gate is an ``ICGx1``, which takes about 181 ps into the 25 fF SRAM clock
       pin at SS against 30 ps for the buffer, so each SRAM would be clocked about 150 ps
       late and the hold of the beam's capture inputs (+4.6 ps at FF) would fail. Fed that
       much earlier, its enable would need about 240 ps more than the plan budgeted.
     - high
     - The clock-tree stage resizes each SRAM gate to ``ICGx8DC`` (LVT), whose delay into the
       pin (34 ps at SS, 19 ps at FF) is that of the buffer it replaces, so it is fed early
       by exactly its own delay. The enable budget is stated in the specification: one leaf
       buffer of lead and the gate's setup of about 95 ps at SS. No enable was moved into a
       register, and no exception covers an enable path.
     - clock report and ``make flat-timing`` at both grades; sign-off timing in both modes
       at both grades
   * - DR-41
     - Utilization counts cells, taps and macros over the core at the floorplan, on the
       synthesized netlist. From 54.1% and 54.3% to the 52% target removes 7.1% and 8.6% of
       the cells and taps, which a recovery pass after timing repair cannot move.
     - high
     - The targets are release 1.1's figures, 52.1% and 52.4% (2,840 and 3,547 um2 of cells
       and taps). The complex multipliers sum both products before their register, the tap
       step product is formed in one cycle, and synthesis aims at 96% of the period.
     - ``make check-floorplan``'s utilization rule at the floorplan; the area table by unit
       in ``runs/recovery-2.1.rst``

Release 2.2: spare cells and a metal-programmable revision
----------------------------------------------------------

The plan to put spare islands into every level and to draw the revision field from tie cells
was reviewed against the flow, the RTL and the sign-off checks of release 2.1 before any
change, with the metal-only ECO stage that is to use them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-42
     - Every flop of a partition is ``SDFHx1``. Spare flops with their clock pin tied would
       have a clock pin that no clock reaches (28 in the beam, 32 in the adaptation
       partition, 12 at the top), so sign-off's check that every register is constrained
       would fail on all six configurations, and the scan rule would fail every scan flop
       that is on no chain.
     - high
     - Spare flops are created before the clock-tree stage with their clock pin on the
       ungated clock net and D, SI and SE tied low. They are not kept, so the tree builder
       balances them like any other sink. The scan rule names them as its one exception.
     - sign-off ``constrained`` at every level; ``make check-floorplan`` and ``make spares``
       on each placed and final level; the clock report with the spares counted
   * - DR-43
     - ``fde_ahb`` loaded the constant ID value into ``ahb_hrdata``, so synthesis left no
       revision net (bits 0 and 2 to 7 of 8'h02 vanished, bit 1 was folded into the
       decode). Tie cells added at layout would drive nothing without a hand edit of the
       logic.
     - high
     - ``fde_revision`` instantiates one kept tie cell for each of the eight bits, and the
       read logic takes the eight nets as inputs. The top is synthesized again, and the
       project's simulations get models of the two tie cells (the sign-off command has its
       own).
     - sign-off ``equiv`` and ``rtl`` on the top; the bench's ``ID`` reads; the list of the
       eight revision nets and their drivers in the final top
   * - DR-44
     - The top's sign-off reads the partition views that are handed off and adds each
       partition's own run power to each instance. With power in those views the top would
       count the partitions twice (202.79 + 4 x 27.62 + 12.58 = 325.85 mW at 1.0 GHz) and
       the ``record`` check would fail. A 5% match against sign-off's sum would also hand the
       chip 74 mW of IR estimates as real power.
     - high
     - The power-bearing views are a second hand-off set, typical corner only. The top's
       sign-off keeps the timing views, and the match is made against the block's Liberty
       power (128.8 and 140.6 mW in release 2.1).
     - the top's sign-off ``power`` and ``record``; ``make power-views``
   * - DR-45
     - The combinational spares and the revision ties are ``dont_touch``, and the database
       refuses to connect or disconnect a pin of such an instance, so an ECO would stop at
       its first edit. A stage that places or fills again would also move base layers.
     - medium
     - The metal-only ECO stage lifts ``dont_touch`` from exactly the instances that it
       rewires and restores it afterwards, starts from the filled final database, and runs
       no placement or filler step.
     - sign-off ``frozen`` (``placement``, ``base_layers``) of the ECO trial in the beam and
       at the top
   * - DR-46
     - A 2 x 7 grid in the beam put seven of fourteen islands inside SRAMs. At the sizes the
       flow allows an island is 2.51 um2 and not 2, so the beam's spares take 35 um2 (2,800
       of the 2,840 um2 budget) and the adaptation's 40 um2 (3,503 of 3,547). Spares created
       after global placement never reach the floorplan figure, which would stay at 51.4 and
       51.8% whatever they cost.
     - medium
     - Islands stand in rows only, at least 5 um from SRAM pin edges. Utilization is stated at
       the floorplan with the spares' area added, and at detailed placement beside it.
     - ``make check-floorplan``'s utilization rule on the floorplan and placed databases

Release 2.2.1: a loop-back relock stops adaptation
--------------------------------------------------

The plan to make a loop-back relock stop adaptation, as a metal-only ECO of release 2.2, was
reviewed in the same way against the RTL, the bench, the netlists and the sign-off checks of
release 2.2, together with the proof that the ECO starts from the released layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-47
     - The GDS writer puts the date of the run into the header records of every file, which
       is why the project already compares GDS files without their dates. A checksum of a
       rebuilt release 2.2 GDS would never match one taken from the release, so the ECO
       would halt ahead of its edit in every ``make signoff``.
     - high
     - The base check takes a checksum of each level's final DEF and, for each final GDS, a
       digest of its cell, layer and shape records that leaves the dates out. A committed
       generator writes the expected list from the clean build of release 2.2.
     - ``make signoff``'s base check, with one run on an altered base that it fails
   * - DR-48
     - Synthesis removes no register, so release 2.2's netlist already contains
       ``u_regs.sticky[15]``, the register of ``STATUS[19]``, with a set input tied to 0
       and its clear, reset and scan connection in place. If ``ADAPT_STOP`` took a spare
       flop, that register would stay unchanged while its counterpart in the patched RTL
       gains a set. ``equiv`` matches registers by name and would fail at it, and the
       plan's list of registers that may differ from release 2.2 missed it.
     - high
     - ``ADAPT_STOP`` is ``u_regs.sticky[15]`` itself. Its set is ORed into the D input
       before the reset gating, bit 19 keeps its read path, and the list of differing
       registers includes it.
     - sign-off ``equiv`` of the ECO top against a netlist synthesized from the patched RTL,
       and another run, against release 2.2's netlist, in which only the listed registers
       differ
   * - DR-49
     - The frame phase of a stream is free. If the beams' transmit chains come back at
       unequal phases, every loop-back switch makes the loop-back framer relock. In release
       2.2 this does no harm, because the relock comes between windows. A stop at each
       relock would clear all of ``ADAPT_EN`` at every switch and invalidate the capture in
       flight. A window ends more than 2,300 cycles after its capture begins, while a switch
       comes every 1,536 cycles, so not one update could run.
     - high
     - A new bit, ``CTRL[4]`` (``RELOCK_STOP``, reset value 1), turns the stop on, and with
       it at 0 the block behaves as release 2.2. While the bit is 1 the interface requires
       a loop-back at one frame phase for all beams and across every switch, and it tells
       other systems to clear the bit. The bit needs one spare flop.
     - bench runs whose transmit chains differ by one cycle, once with ``RELOCK_STOP`` at 1
       and once at 0
   * - DR-50
     - Suppose the change flags took the relock as an OR term. A ``CTRL`` write served in
       the relock cycle that sets a bit from 0 would then flag a change for that beam,
       although its bit ends 0. The beam's capture in flight would lose its validity and
       its ``ERR_ENERGY`` would not load, against the interface's rule that an unchanged
       bit has no effect, and the RTL, the model and the bench would be free to disagree.
     - medium
     - During the relock cycle each change flag is selected from the bit's old value
       instead of ORed, so the flags are the bits that were 1. ``ADAPT_STOP`` is set when
       an enable would have been on after that cycle had there been no relock. The
       interface lists each outcome of the collision.
     - a bench run of this collision that checks the beam's ``ERR_ENERGY`` once its window
       has closed
   * - DR-51
     - The ``lpbk`` run has adaptation on when its loop-back relocks near block 15. With the
       stop in place, adaptation stays off for the rest of the run. The later ``ALIGN``
       write then meets no update, and neither the cancelled windows nor the off-phase ones
       raise ``SKIP``. That write is the only one in any run that comes during an update, so
       mutants in that logic could live through the ECO's sign-off, and CI would not look at
       the ECO's coverage or mutants at all.
     - medium
     - Each patched scenario enables again after a relock that would cut its cases short.
       CI runs ``lock``, ``design``, ``bench``, coverage and mutants on the ECO's sign-off
       configuration instead of on release 2.2's, whose RTL and bench stay frozen.
     - coverage and mutant runs on the ECO's sign-off configuration, both in CI and in
       ``make signoff``

Release 3.0: the portrait derivative
------------------------------------

The plan for a portrait outline, taller than wide with every wide interface on the west edge,
was reviewed against the landscape's layouts, the lock and the floorplan scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-52
     - The lock now holds the portrait's limits and release 2.2.1's patched bench. Every
       landscape release's configurations include limits that are no longer locked, and its
       ``tb/`` is release 2.2's bench, so a landscape release rebuilt beside the lock fails
       sign-off's ``lock`` at every level, and the README's recipe would not give that
       release's verdicts there.
     - high
     - A landscape release is rebuilt in a clean clone of its own commit, as each was signed
       off, where the lock check has nothing to compare. The README's Building section says
       so, and the main line builds the portrait alone.
     - the README's Building section; no landscape rebuild was made for release 3.0
   * - DR-53
     - Turned, the adaptation partition's 104.976 um becomes its height, 388.8 rows, which
       the floorplan stage refuses. At 389 rows the same netlist reads 52.06%, over the 52%
       bound at the first floorplan.
     - medium
     - Every partition is sized again from its measured area with the spares, in whole
       rows: the adaptation partition at 390 rows. Turned, its 136.62 um of rows still read
       52.14%, since the memories break more rows and the end caps grow, so its rows are
       137.70 um long. The channels between the bands are 6.48 and 7.02 um, and the
       origins lie on a 2.16 um grid in y.
     - the floorplan rule's utilization on each partition's floorplan and placed database
   * - DR-54
     - At the landscape's M7 offset the beams' east edge (x = 197.64 um) lies on the centre
       of a VSS strap. Half the M6 to M7 vias fall outside the partitions, the east-edge pins
       lie under the strap, and the last full feed of each M6 strap is 5.4 um from the edge,
       against the 3.24 um that closed DR-27.
     - low
     - The M7 pairs move 2.16 um, which clears both beam edges by 0.81 um. The adaptation
       partition stands 1.62 um in from the beams' east line, so its west edge clears a strap
       by 0.81 um and its east edge by 1.35 um.
     - the floorplan rule's strap clearance on the top; the feed-site check (the same sites
       in all four beams) and sign-off ``ir`` of each partition at the real via sites

Release 3.1: the 1.1 GHz grade of the portrait
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-55
     - The plan blamed the top's drop on M9 straps 1.6 times longer. Every M9 pin shape is a
       source, so no current runs along M9, and the pitch per net did not change. A beam's
       59 mA spread over its area costs the top about 0.2%, against 1.697% measured. The
       worst points lie on the beams' middle line (x = 101.5 um): the top's analysis takes a
       hardened instance's current at the centre of each supply pin shape, and the beam's
       twenty 190 um M6 straps a net all centre on one vertical line, with the beam's own M6
       counted again.
     - high
     - Confirm from the top's current and voltage files; draw each partition's supply pins in
       its abstract as one shape at each M6 to M7 feed site (700 a net in a beam, 1,014 in
       the adaptation partition), the strap between them left to the obstruction; the top's
       grid, pins and feed sites unchanged.
     - the cause's run record; sign-off ``ir`` of the top at both grades; the partitions'
       ``ir`` at their feed sites; the feed-site check
   * - DR-56
     - The top's M8 and M9 straps are its supply pins, which the chip lands on. Any change of
       their width, pitch or direction changes the hand-off LEF and the chip's grid, and
       sign-off's ``frozen`` check does not compare supply pins, so the drop-in would break
       unseen.
     - high
     - M8 and M9 stay as released; a project check compares the top LEF's supply pin shapes
       with release 3.0's and is shown failing once on a moved strap.
     - ``make supply-pins`` at both grades, with ``make supply-pins-fault``
   * - DR-57
     - The top's configuration points its partition reports at the 1.0 GHz partition runs
       and sets the 1.0 GHz SRAM estimates. Copied for 1.1 GHz, the top's drop would use
       41.6 mW a beam instead of about 45.5 and pass with no fix while the real figure is
       about 1.86%.
     - medium
     - The 1.1 GHz top reads the partitions' 1.1 GHz sign-off reports and the 1.1 GHz
       estimates (1.65 / 0.88 mW); the release record lists each grade's sources.
     - the 1.1 GHz top's sign-off power and ``ir``, and the power views at 1.1 GHz
   * - DR-58
     - At the top the flops sit in two columns, the west strip and the east channel, joined
       only through the horizontal channels and the middle band, and only vertical M7 runs
       over a partition. Horizontal serpentine bands 5 um high would cross the block once a
       band.
     - low
     - Chains are cut into strips across the scan ports' edge, each running out through
       every other band and back through the rest, so both ends lie near the level's scan
       pins and a chain crosses between the columns once out and once back.
     - ``make scan-shift``; the floorplan rule ``scan_order``; the record's scan wire length

Release 3.1.1: the hold share and the shift-mode crossing
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-59
     - The final summary counted a hold cell by the name ``hold*``, and the ECO stage named
       its cells ``eco_hold_N``, so the level limits judged a hold share without them. In
       release 3.1 the top's 29 ECO cells made 3.03% where the summary gave 2.92%, and a
       wider ECO margin would have added hold area unseen.
     - medium
     - One rule in the flow's shared settings: every stage that puts a cell in front of a
       short hold end names it through one procedure (``hold_end``, ``hold_eco``), the
       timing repair names its own ``hold<N>``, and the summary counts that prefix. A fault
       run puts ECO-stage cells in front of every hold end of the beam until they alone make
       12% of its cell area, and the level limits must fail on it.
     - ``make level-limits`` at both grades; ``make level-limits-fault``; the hold cells by
       stage (``runs/hold_share.tcl``) in the release record
   * - DR-60
     - In ``shift`` both clocks run at 10 ns on one waveform, so a capture that pulses
       ``clk`` and ``hclk`` on one tester edge makes every path from an ``hclk`` register to
       a ``clk`` register a same-edge hold check, about 240 to 290 ps short by the tree's
       arrivals; the hold false paths between the clocks, there for unrelated clocks, left
       them untimed while the integration notes said the capture cycle was covered.
     - medium
     - The integration notes (Scan) require a capture to pulse the two clocks in separate
       cycles or to mask the 44 ``clk`` and 35 ``hclk`` registers that capture across the
       crossing, named there; the constraints give that requirement as the reason for the
       false paths in ``shift``, and the sign-off configurations' shift crossing entry says
       the same. No layout change.
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` of the top in ``shift`` at both
       grades; the registers that ``runs/crossing_ends.tcl`` lists on the final top

State of the covering tests and runs
------------------------------------

.. list-table::
   :header-rows: 1

   * - ID
     - Test or run
     - State
   * - DR-01
     - bench runs ``align0``, ``align300``, ``align511``
     - pass, outputs bit-exact to the model
   * - DR-02
     - ``make xreset`` and ``make xreset-netlist``; sign-off gatesim
     - pass (RTL and final netlists from X, all ones and random state)
   * - DR-03
     - ``FIGURE block_cycles`` of the workload
     - 768, pass
   * - DR-04
     - ``FIGURE update_blocks``; ``step`` run with table writes during updates
     - 8, pass
   * - DR-05
     - bench runs ``ahb`` and ``reset``
     - pass
   * - DR-06
     - ``signoff run --early`` on every level in CI; sdc and constrained
       checks of every level's whole run in both modes
     - pass
   * - DR-07
     - ``step`` run at 1 and 65535; step table of the model
     - pass
   * - DR-08
     - bench run ``lpbk``
     - pass
   * - DR-09
     - ``runs/synthesis-cell-counts.rst``
     - done; ``COEF_W`` set to 16
   * - DR-10
     - sign-off power and IR of each level
     - pass: 0.488% beam, 0.460% adaptation (fed at their via sites),
       0.421% top, worst rail each
   * - DR-11
     - ``make check-floorplan``
     - pass: partitions at 53.5% and 53.7% placed, columns 6.912 um, north
       channel 11.88 um
   * - DR-12
     - sign-off IR of each partition fed at the via sites of the top's M7
       pairs
     - pass, as DR-10
   * - DR-13
     - ``make flat-timing`` clock report
     - pass: skew 35.2 ps at SS and 30.5 ps at FF over both levels
   * - DR-14
     - model run of 10,000 updates; bench bit-exact to the model
     - pass
   * - DR-15
     - sign-off slack and port skew of the top; ``make flat-timing``
     - pass (top setup +103.7 ps, hold +12.7 ps; flat hold +5.4 ps at FF)
   * - DR-16, DR-17, DR-23
     - bench run ``reset_sweep``
     - pass
   * - DR-18
     - bench run ``stream``
     - pass
   * - DR-19, DR-20, DR-26
     - bench runs ``lpbk`` and the adaptation runs
     - pass
   * - DR-21
     - four-state reset runs; bench outputs from reset
     - pass
   * - DR-22, DR-24
     - model runs
     - done
   * - DR-25
     - integration notes
     - written
   * - DR-27
     - sign-off ir of each partition with ``power.sources`` at its via sites
     - pass, as DR-10
   * - DR-28
     - sign-off ir of the top fed over its M9 pins; integration notes
     - pass (0.421%); the requirement on the chip's grid is stated
   * - DR-29
     - sign-off goals; ``make check-floorplan``
     - pass: ``die_area_um2`` (70,147 um2) and ``outline_aspect`` (1.598,
       from ``die_width_um`` / ``die_height_um``) in sign-off, and the
       floorplan check's outline rule
   * - DR-35
     - ECO stage; sign-off ``routing`` and ``drc`` of the 1.1 top
     - pass: routed without a fault; sign-off ``routing`` and ``drc`` pass
   * - DR-36
     - ``make flat-timing``
     - pass: skew 38.9 ps at SS and 41.8 ps at FF, insertion 382.5 ps
   * - DR-37, DR-38
     - bench run ``energy``
     - pass, every read bit-exact to the model
   * - DR-30
     - timing of release 1.1's layouts at 0.909 ns (``runs/timing-1g1-start.rst``); closure
       runs (``runs/closure-2.0.rst``); ``make flat-timing`` at both grades
     - pass: flat setup +31.44 ps at 1.1 GHz and +122.44 ps at 1.0 GHz, hold +6.64 ps at FF;
       no class of the starting list under +31 ps at 0.909 ns
   * - DR-31
     - the locked testbench's twelve runs on the RTL (``make sim``); sign-off ``bench`` and
       ``gatesim`` of every configuration at both grades
     - pass: latency 1,561 cycles, outputs bit-exact to the 1.1 vectors; no register was added
   * - DR-32
     - workload figures ``block_cycles`` and ``update_blocks``
     - pass: 768 and 8; no spare cycle was spent
   * - DR-33
     - sign-off ``frozen`` of both top configurations against the 1.1 top;
       ``make check-floorplan``
     - pass: ports, pins, pin order and outline as in 1.1; utilization 54.1% (beam) and
       54.3% (adaptation) at the floorplan against the 52% sizing, within the rule's 50 to 56%
   * - DR-34
     - ``make crossing`` and ``make crossing-faults`` (in CI); ``signoff run --early`` of all six
       configurations (in CI); ``exceptions`` of each whole run
     - pass: about 28,000 transfers and 672 reset points a run at each ratio, six faults
       caught; the workload bit-exact at both real ratios with six wait states on every
       access, ``request_one_stage`` caught by it at 0.909 ns, bad ratios refused. The other
       eleven runs stay at 2:1 (``step`` and ``energy`` do not hold at 2.2,
       ``tb/README.rst``)
   * - DR-39
     - the clock report of each level after the tree and routed; ``make sram-gates``; ``make
       flat-timing`` at both grades; ``make sim-xread`` for read data behind the gates
     - pass: every SRAM clock pin behind its own gate at most 2.7, 3.2 and 1.4 um away, SRAMs
       -1.8 to +22.7 ps from the flops' mean after the tree; flat skew 39.1 ps at SS and 29.5 ps
       at FF; no read of SRAM data after a cycle without access in the fourteen four-state runs
   * - DR-40
     - clock report and ``make flat-timing``; sign-off ``slack`` and ``clocks`` of all six
       configurations
     - pass: gates resized to ``ICGx8DC``, fed where the buffers were; enable paths at least
       +126 ps at SS at 1.1 GHz; hold into an SRAM input at least +8.6 ps at FF alone, flat
       hold +7.2 ps at FF
   * - DR-41
     - ``make check-floorplan``'s utilization rule at the floorplan; ``runs/recovery-2.1.rst``
     - pass: 51.4% beam and 51.8% adaptation at the floorplan (52.7% and 53.1% routed),
       against 52.1% and 52.4%
   * - DR-42
     - sign-off ``constrained`` of all six configurations; ``make check-floorplan`` and ``make
       spares`` on the placed and final levels; clock report with the spare flops counted
     - pass: 28, 32 and 56 spare flops on the tree and off the chains; every register
       constrained; flat skew 54.8 ps at SS and 47.1 ps at FF
   * - DR-43
     - sign-off ``equiv`` and ``rtl`` of the top at both grades; the bench's ``ID`` reads;
       the revision nets in ``build/fde_top/reports/spare_islands.txt``
     - pass: eight revision nets, each driven by its own kept tie cell in the final top
       (``runs/eco-readiness-2.2.rst``)
   * - DR-44
     - the top's sign-off ``power`` and ``record`` at both grades; ``make power-views`` and
       ``make power-views-fault``
     - pass: the top's own figure 202.71 / 221.94 mW as before; the analysis with the power
       views 128.71 / 140.68 mW against the block's 128.71 / 140.54 mW
   * - DR-45
     - sign-off ``frozen`` (``placement``, ``base_layers``) of the ECO trial in the beam and at
       the top (``runs/eco-trial-2.2.rst``)
     - pass in the beam and at the top: placement and base layers with 0 changes, 5 and 6
       nets routed again; equivalence against the unchanged netlist differs exactly at
       ``u_ahb.ahb_hrdata[0]``
   * - DR-46
     - ``make check-floorplan``'s utilization rule on the floorplan and placed databases, with
       its spare budget fault
     - pass: 51.71% beam and 52.09% adaptation at the floorplan with the spares, 52.18% and
       52.48% as placed; the fault fails at 52.18%
   * - DR-47
     - ``make signoff``'s base check, and its failure on an altered base
     - pass at ``c0d2737``: 6 of 6 files match release 2.2's digests; a moved DEF cell, a
       moved GDS path, a truncated and a missing GDS and a garbled list line each fail
   * - DR-48
     - sign-off ``equiv`` of the ECO top, against the patched RTL and against release 2.2
       with only the expected registers differing
     - pass at both grades against the patched RTL; against release 2.2 exactly the 12 listed
       registers differ (``make eco-equiv-2.2``)
   * - DR-49
     - bench runs with the transmit chains one cycle apart, ``RELOCK_STOP`` at 1 and at 0
     - pass in ``align300``: at 1 the first switch stops adaptation, at 0 the beams adapt
       through every relock as in release 2.2; the chains' offset is modelled as a loop-back
       phase move after each switch
   * - DR-50
     - bench run of a relock that meets a ``CTRL`` write setting a bit with a capture in
       flight, with that beam's ``ERR_ENERGY`` read after the window
     - pass in ``stream``: the bit stays 0, ``ADAPT_STOP`` is set and the beam's
       ``ERR_ENERGY`` loads; reached with ``hclk`` at twice the ``clk`` period only
   * - DR-51
     - the ECO configuration's coverage and mutant runs, in CI and in ``make signoff``
     - pass in both: coverage 99.26% of lines and 99.15% of branches; mutants leave release
       2.2's three survivors, all outside the change; ``lpbk`` keeps its release 2.2 cases
       after a re-enable
   * - DR-52
     - the README's Building section
     - done: a landscape release is rebuilt in a clean clone of its own commit; no landscape
       rebuild was made for release 3.0, so the recipe itself was not run in this release
   * - DR-53
     - the floorplan rule's utilization on each partition's floorplan and placed database
     - pass: 51.85% beam and 51.77% adaptation at the floorplan with the spares (390 rows,
       137.70 um of rows), 52.37% and 52.2% as placed
   * - DR-54
     - the floorplan rule's strap clearance on the top; the feed-site check; sign-off ``ir``
       of each partition at the via sites
     - pass: every partition edge at least 0.808 um from an M7 strap; 700 feed sites a net in
       each beam, the same in all four, and 1,014 in the adaptation partition, as the routed
       top gives them; partition drop 0.447% (beam) and 0.285% (adaptation)
   * - DR-55
     - ``runs/ir-cause-3.1.rst``; sign-off ``ir`` of the top at both grades; the partitions'
       ``ir`` at their feed sites; the feed-site check
     - pass: the files show 79 to 88% of each beam's current entering within 10.8 um of its
       middle line with release 3.0's abstracts; with the sites as pins the top reads 0.593%
       at 1.0 GHz and 0.651% at 1.1 GHz (release 3.0: 1.697%); beam 0.447% / 0.489%,
       adaptation 0.236% / 0.257%, fed at the 700 and 1,014 sites that the routed top gives
   * - DR-56
     - ``make supply-pins`` at both grades; ``make supply-pins-fault``
     - pass: 5,418 supply pin shapes of the top's LEF as in release 3.0's, in both hand-off
       folders; the moved M9 strap is caught
   * - DR-57
     - the 1.1 GHz top's sign-off power and ``ir``; ``make power-views HANDOFF_GRADE=1g1``
     - pass: the 1.1 GHz top counts each beam at 45.45 mW and the adaptation partition at
       30.79 mW from their 1.1 GHz runs, with 1.65 / 0.88 mW SRAM estimates: 222.37 mW, IR
       0.651%; the power views at 1.1 GHz give 141.11 mW against 140.97 mW
   * - DR-58
     - ``make scan-shift``; the floorplan rule ``scan_order`` and its fault; the scan wire of
       ``runs/release-3.1.rst``
     - pass: 44 chains shift; every chain end nearer its pin than the chain's median flop, at
       most two crossings a chain (release 3.0's chains fail the rule at every level); routed
       scan nets 24,743 to 18,798 um (beam), 31,121 to 26,372 um (adaptation), 14,007 to
       10,441 um (top)
   * - DR-59
     - ``make level-limits`` at both grades; ``make level-limits-fault``; the hold cells by
       stage in ``runs/release-3.1.1.rst``
     - pass: hold share 1.67 / 2.38 / 3.03% (beam / adapt / top), the top's 29 ECO cells
       counted; the ``eco_hold`` fault caught (14.40%), and not caught with the ECO cells
       named as before the fix
   * - DR-60
     - sign-off of ``fde_top_portrait`` and ``fde_top_portrait_1g1`` (``sdc``,
       ``constrained``, ``exceptions`` in ``shift``); ``runs/crossing_ends.tcl`` on the final
       top
     - pass at both grades; 44 ``clk`` ends (``u_handshake.u_request_sync`` stage 0 and 43
       bits of ``u_handshake.dst_request``) and 35 ``hclk`` ends (``u_handshake.u_ack_sync``
       and ``u_init_sync`` stage 0, 33 bits of ``u_handshake.src_response``) take data across
       the crossing, as the integration notes name them
