Kadina-FDE integration notes
============================

Kadina-FDE is a four-beam frequency-domain pre-equalizer for the modulator of a satellite
gateway. It takes four 16-bit I/Q streams from the beam router, one sample every four cycles of
the sample clock, filters each by overlap-save with per-bin complex weights, and returns them
at the same rate and a fixed latency. The weights adapt by block LMS from a loop-back capture
of the transmit chain. The block runs on one sample clock (``clk``) at 1.0 GHz and has an
AHB-Lite register port on an asynchronous 500 MHz fabric clock (``hclk``). The chip places it
four times, for 16 beams, in a column beside the beam router, which abuts each block on its
west side.

Release 3.1 is the portrait form of the block. It has the function, register map and port
timing of release 2.2.1, on an outline 209.52 um wide and 334.80 um high with every stream on
the west edge, in two speed grades from one set of layouts: 1.0 GHz (``clk`` at 1.0 ns, streams
at 250 MS/s) and 1.1 GHz (``clk`` at 0.909 ns, streams at 275 MS/s). It is a drop-in for
release 3.0, the portrait's first release, which had the 1.0 GHz grade only (Changes in
release 3.1). The landscape releases 1.0 to 2.2.1, with their streams on the south edge, are
described under Landscape releases and are built from their own commits (Changes in release
3.0).

Inside, the block holds four hardened beam partitions (``fde_beam``, instances ``u_beam0`` to
``u_beam3``), one adaptation partition (``fde_adapt``, ``u_adapt``) and the top's own logic
(``fde_top``), with 68 SRAMs. The chip sees only ``fde_top``. Its signal routing stops at M7,
and M8 and M9 carry the supply. What is seen at the ports and registers is specified in
Kadina-FDE interface, and the schedules and budgets are derived in the Kadina-FDE
specification. The figures on this page that depend on the layout are generated from the build
and collected at the end, in Figures of the build.

Views
-----

``make handoff`` writes the hand-off views of the 1.0 GHz grade under
``build/handoff/portrait/``, and ``make handoff HANDOFF_GRADE=1g1`` those of the 1.1 GHz grade
under ``build/handoff/portrait-1g1/``, from the final databases of every level, building them
first if needed. Both grades come from the same layouts, so the GDS, LEF, netlists and SPEF of
the two folders are the same files; each folder holds all of them so that it stands alone. ``MANIFEST.txt``
lists each file with its SHA-256 and the commit it was built from (marked ``dirty`` if the tree
had uncommitted changes). The views are built from a clean checkout, and none of them is
committed. The commit of the release, and the sign-off run that it rests on, are given in the
README (Status) and in ``runs/`` (the run table and ``runs/signoff.csv``), so the views handed
over must come from that commit. The module, instance and macro names are those of the
landscape releases, so the portrait's views are kept apart by their folder and by a first line
in every written view that names the product and the grade, ``Kadina-FDE portrait derivative,
release 3.1, speed grade 1.0 GHz`` or ``... speed grade 1.1 GHz``, in the format's own comment
syntax. The GDS is a byte copy of the signed-off one. The Liberty, SDC, budgets and partition
views depend on the grade's clock period.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``gds/fde_top.gds``
     - the block with the partitions merged in, a copy of ``build/fde_top/final.gds``
   * - ``lef/fde_top.lef``
     - abstract of ``fde_top`` (below)
   * - ``lib/fde_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of ``fde_top`` in mode ``func`` at each corner
   * - ``netlist/LEVEL.v``
     - final netlist of ``fde_beam``, ``fde_adapt`` and ``fde_top``
   * - ``spef/LEVEL_CORNER.spef``
     - parasitics of each level at ``slow``, ``typical`` and ``fast``
   * - ``sdc/LEVEL_MODE.sdc``
     - constraints of each level in ``func`` and ``shift``, as the timer reads them
   * - ``partitions/fde_beam/``, ``partitions/fde_adapt/``
     - LEF and timing Liberty (slow, typical, fast) of each partition, and its typical Liberty
       with power (``_typical_power.lib``, below)
   * - ``west_pin_order.txt``
     - the west edge's pin order, north to south, as the floorplan rule holds it
   * - ``budgets.txt``
     - each level's port budgets by mode, with the driver and load that sign-off times each
       port with, written by ``flow/handoff_budgets.py`` from the sign-off configurations
   * - ``model/``, ``rtl/fde_pkg.sv``
     - the reference model with its tests, and the package whose constants it reads

The LEF abstract is written by ``flow/handoff_abstract.tcl``. It holds the signal pins on M4
along the west and east edges, the supply pins on M9 (vertical straps over the full height)
and supply shapes on M1, M2, M6 and M8 at the east and west edges, as listed under Supply
pins in Figures of the build. Every layer in use is covered by an obstruction over the whole
block, with a slot open to the edge around each signal pin that keeps 96 nm to the pin on each
side. M9 carries nothing but the supply pins and has no obstruction, so the chip's grid can
drop its vias onto every strap. The script refuses to write the abstract if an M9 strap of the
grid is not a pin.

Each corner's Liberty is written in its own session by ``flow/handoff_liberty.tcl``, from that
corner's parasitics and from the level's 1.0 GHz SDC with every ``set_driving_cell`` removed.
The drivers of the SDC would otherwise count into every arc of the model, on top of the chip's
own drivers. The 1.1 GHz folder's views come from the 1.1 GHz SDC in the same way. The model covers mode ``func``. For scan shift the chip uses the netlists,
parasitics and ``sdc/*_shift.sdc``.

Each partition's LEF and timing views are written by ``flow/abstract.tcl``, one session a
corner, from the partition's constraints at the folder's grade with every ``set_driving_cell``
removed. The top's own layout and sign-off read views of the same layouts written from the
layout constraints at 0.909 ns (``build/views``). Their LEF is the same, and their Liberty
views hold the same arcs, within 1 ps (``make handoff-check``).

A partition's LEF draws its supply pins where the top connects to them, not as its M6 straps:
one pin shape of each net at each feed site, where one of the top's M7 straps lands on one of
the partition's M6 straps, 0.544 um wide (the M7 strap) and 0.288 um high (the M6 strap), 700 a
net in a beam and 1,014 in the adaptation partition, read from ``signoff/fde_beam.feeds.toml``
and ``signoff/fde_adapt.feeds.toml`` by ``flow/abstract_supply.py``. The M6 between the sites
is covered by the obstruction that covers every layer of the partition. A chip flow that
analyses the block's drop with these abstracts therefore draws each partition's current at the
sites where the silicon does, and counts the partition's own M6 and the grid below it in the
partition's own drop figure (Power and supply). Release 3.0's partition abstracts gave the M6
straps as the pins.

The kit has one extraction rule set for ASAP7, so ``flow/handoff_spef.tcl`` extracts every
corner with the same rules. The three SPEF files of a level therefore carry the same
parasitics, and they differ only in the last digit of a few values. They do not model RC
variation between corners, and a chip flow that wants corner RC must scale them itself. The
SDC files are the committed constraints (``constraints/grade_1g0.sdc`` or
``constraints/grade_1g1.sdc``, followed by the level's own) after the timer has read them on the slow parasitics (``flow/handoff_sdc.tcl``), so the
port delays counted from the mean clock arrival appear as plain numbers with their reference
pins.

Three targets check the views:

- ``make handoff-check`` compares the LEF with the final DEF, the pins of each Liberty and the
  LEF's signal pins with the final netlist, every copied file with its original (a netlist
  after its product line), each partition's LEF with the one the top was built with and its
  Liberty views arc by arc within 1 ps, the budgets with a fresh run of their generator, and
  requires the product line in every written view.
- ``make handoff-check-fault`` shows that this check fails on a LEF with one pin moved by
  144 nm, on a Liberty with one pin's direction flipped, on a missing Liberty, on a view
  without the product line, on a changed netlist, on an arc moved by 5 ps and on changed
  budgets.
- ``make handoff-readback`` reads the LEF and each Liberty back alone, with a wrapper that
  instantiates the block and a clock at the grade's period, and runs the reference model's
  tests from the hand-off's copy.
- ``make supply-pins`` holds the supply pin shapes of the top's LEF, where the chip lands its
  grid, to those of release 3.0's (``signoff/fde_top-3.0.supply.txt``), since sign-off's
  ``frozen`` check compares the signal pins only; ``make supply-pins-fault`` shows it failing on
  an M9 strap moved by 0.5 um.

Each of these runs once for each grade in ``make signoff`` (``HANDOFF_GRADE``).

Power views
~~~~~~~~~~~

Each partition's ``_typical_power.lib`` is its typical timing view with the power of its own
sign-off run added, for the chip's power analysis at TT. The run is the testbench's workload
(``+test=workload``) at TT, with ``clk`` at the grade's period. The leakage of every cell and SRAM in the
partition becomes the cell's ``cell_leakage_power``. Internal power of every cell and SRAM and
switching power of every net inside the partition, clock tree included, are divided by the
run's clock frequency and stand as one energy per cycle in the ``internal_power`` of ``clk``,
on the rising edge. A power analysis that clocks ``clk`` at the grade's period therefore gives
the partition's power on the workload. The energy is an average over that run, so a view holds for
that workload only, and there is no slow or fast power view. Like the other power figures of
the block it is an estimate, because the SRAM models give typical figures only and the run has
no cell delays.

Sign-off's own power figure for a partition is higher, since its IR drop analysis adds the
specification's estimate to each SRAM (``power.macro_mw``). The views leave these additions
out, so that the chip gets no estimate as real power. ``flow/power_views.py`` writes each view
from ``power/instances.tsv`` and ``report.json`` of the run in
``build/signoff/LEVEL_portrait`` (1.0 GHz) or ``build/signoff/LEVEL_portrait_1g1`` (1.1 GHz),
and refuses when the instances and the configuration's
estimates do not make up the run's figure.

The top's own sign-off keeps reading the timing views in ``build/views``. It counts every
partition instance with the power figure of that partition's own run, and a view with power
would add the partition a second time.

``make power-views`` analyses the top at TT with ``sta``, from the hand-off netlist, the
typical SPEF and the ``func`` SDC, with the power views of the partitions and the activity
that the top's sign-off recorded on its own workload run
(``build/signoff/fde_top_portrait/activity/`` or ``fde_top_portrait_1g1/activity/``). It fails when the result is more than 5% away
from the block's Liberty power, which is the top's sign-off figure less the SRAM estimates that
every level's drop analysis adds, or when an input cannot be read. ``make power-views-fault``
shows it failing on a beam view whose energy per cycle is halved and on a missing activity
file. The block's Liberty power of the release run is given in Figures of the build (Power and
IR drop).

The SRAMs of the kit have a typical timing view only, which sign-off derates by 10% each way.
Every view whose timing passes through an SRAM rests on that model, so the slow and fast
Liberty of the top and of the partitions are estimates on those arcs, and so are the power and
IR figures. Nothing else in the views rests on an estimate.

Pins
----

Every wide interface is on the west edge, level with the partition that uses it, in the order
of the adjacent beam router. From north to south these are beam 0 (``bin0_*`` then
``bout0_*``), beam 1, the loop-back (``lpbk_valid``, ``lpbk_i``, ``lpbk_q``, then
``lpbk_sel``), beam 2 and beam 3. Within a bus bit 0 is furthest north, and each stream starts
with its valid. ``flow/west_pin_order.txt`` holds this order, and the floorplan check holds
every west pin of the layout to it:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Order
     - Group
     - Pins, north to south
   * - 1
     - beam 0
     - ``bin0_valid``, ``bin0_i[0:15]``, ``bin0_q[0:15]``, ``bout0_valid``, ``bout0_i[0:15]``,
       ``bout0_q[0:15]``
   * - 2
     - beam 1
     - the same with ``bin1`` and ``bout1``
   * - 3
     - loop-back
     - ``lpbk_valid``, ``lpbk_i[0:15]``, ``lpbk_q[0:15]``, ``lpbk_sel[0:1]``
   * - 4
     - beam 2
     - the same with ``bin2`` and ``bout2``
   * - 5
     - beam 3
     - the same with ``bin3`` and ``bout3``

Each stream's pins stand level with its beam's own stream pins, so beam *b*'s pins lie within
its 54 um of the edge, and the loop-back pins within 4.8 um of the middle of the edge
(y = 167.4 um). The pins are 0.24 by 0.024 um rectangles on M4 tracks, whose pitch is
0.048 um, so the step between neighbours varies by a track. The beam router must use the y of
each pin as listed in Figures of the build (Outline and pins), where the compact table gives
each group's span and mean pitch and the full listing gives every pin.

The east edge carries ``clk`` at the middle (y = 167.4 um) with ``rst_n`` just north of it,
``hclk``, ``hresetn`` and the AHB-Lite port north of those, ``scan_en``, ``scan_mode`` and the
top's own scan ports south of the clock, and each partition's scan ports straight east of that
partition. The north and south edges carry no signal pin.

Clocks
------

``clk`` runs at 1.0 ns (1.0 GHz grade) or 0.909 ns (1.1 GHz grade) and ``hclk`` at 2.0 ns in
both. The two clocks are asynchronous to each other.
The block contains the whole tree of both clocks. The top's tree drives each partition's clock
port, at the middle of the partition's east edge, and each partition has its own tree behind
it. The clock report of the final run (Figures of the build, Sample clock) gives the arrival at
every partition clock port and at every SRAM clock pin, with the skew and the insertion delay
over every flop and SRAM clock pin of both levels at SS and FF. It is measured in flat timing
with the extracted parasitics of all levels, by ``checks/flat_timing.tcl`` through
``make flat-timing``. The specification's limits are a skew of at most 100 ps and an insertion
delay of at most 595 ps.

The chip drives ``clk`` and ``hclk`` at the block's pins on the east edge and sees the block's
registers one insertion delay later. The port budgets count from that mean arrival at the port
registers, which is listed per level and clock in the port-register table of Figures of the
build (Budgets and the final run against them). The stream registers stand in the west strip,
the top's flops farthest from the ``clk`` pin, so their arrival differs from that of release
2.2.1. The beam router's registers on the west streams must be clocked to match it within what
the router's own budget allows.

Budgets
-------

A port budget is the part of the cycle that lies outside the block, counted from the mean
clock arrival at the registers behind the ports. An input budget of 0 to 0.35 ns means that
the chip may take up to 350 ps after that arrival to deliver the data, and that the data must
not change before it. An output budget of 0 to 0.35 ns means that the chip needs 350 ps of the
cycle from the pin to its own register, and that it can rely on the output not changing before
the arrival. Every port of the block is registered just inside it. The top's budgets by mode,
with the driver and load that sign-off models at each port, are listed in Figures of the build
(Budgets and the final run against them). They are those of release 2.2.1 in nanoseconds. The
stream, loop-back and AHB-Lite ports keep their functional budgets while scan shifts, and
``ahb_*`` count against ``hclk``.

``rst_n`` and ``hresetn`` are asynchronous. They reach only the reset synchronizers, and their
delay inside the block is bounded to one sample clock period (1,000 ps at 1.0 GHz, 909 ps at
1.1 GHz) so that an assertion
reaches every synchronizer within one cycle of ``clk``. The ``clk``/``hclk`` crossings of the
register handshake have the same bound. The chip must drive every input at least as strongly
as the modelled driver and load every output with no more than the modelled load, or time the
ports again with the Liberty.

Each partition's budgets give the top most of every cycle on every functional port, since the
top's wires are long, and the scan ports a wider share while scan shifts. A partition keeps
250 ps of each functional port's cycle at both grades, and the top has the rest outside it:
750 ps at 1.0 GHz and 659 ps at 1.1 GHz. The layout was repaired against the 1.1 GHz
constraints, so the 1.0 GHz grade has 91 ps more on every path than the layout was built for. The partition constraints assume
a source latency at the partition's clock port, given with the budgets. Because the budgets
count from the mean arrival at the registers, that latency drops out of the budget, and it only
places the partition's registers in time during its own sign-off.

One beam budget holds in all four places at both grades. The beams are identical placements, each with its
stream pins beside its own port registers in the west strip and its other pins facing the east
channel. The wires from the adaptation partition are longest to the outer beams, 0 and 3,
and the budget covers those. Figures of the build lists each configuration entry with its file, and
the worst slack of the final run across each partition boundary, both flat through each
instance and for each partition alone under its budgets.

Resets
------

``rst_n`` resets the sample domain and ``hresetn`` the fabric domain. Both are active low and
asserted asynchronously, and each is released synchronously inside its domain. ``rst_n`` also
enters the fabric domain, through one more synchronizer. The partitions and the top leave the
sample-domain reset together, at the third rising edge of ``clk`` after ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Reset
     - Minimum low time
     - Effect
     - Other domain
   * - ``rst_n`` alone
     - 40 ns
     - Every sample-domain register, the frame and every partition are reset. After the
       release the partitions initialize their memories for about 300 cycles, and the first
       block period starts when they are done. No output valid is driven from the second
       rising edge of ``clk`` after ``rst_n`` falls; the first may still launch the regular
       valid with its sample. The first two block periods after the reset carry zeros.
     - An AHB access that is pending when ``rst_n`` falls ends with ERROR and has no effect.
       An access counts as pending if it has not completed by the third rising edge of
       ``hclk`` after ``rst_n`` falls. Every access but ``ID`` gets ERROR until
       ``INIT_DONE``.
   * - ``hresetn`` alone
     - 20 ns
     - The AHB slave and its side of the register crossing are reset. The slave takes its
       first address phase on the third rising edge of ``hclk`` after ``hresetn`` rises and
       answers an earlier one with ERROR.
     - Streams and adaptation go on. A write in flight takes effect or not, and which of the
       two happens is free. Sample-domain registers keep their values.
   * - both
     - 40 ns
     - Everything.
     -

An access whose acknowledge is already crossing back when ``rst_n`` falls ends with OKAY or
ERROR, and which one is free. A write among such accesses is undone by the reset either way.
The 40 ns of ``rst_n`` cover the fabric-side synchronizers and the return of the crossing's
request into ``clk``. If the chip stops ``clk``, it must hold ``rst_n`` low for as long as the
clock is stopped, because every register but ``ID`` lives in the sample domain and an access to
one waits for ``clk``. The synchronizers that bring ``INIT_DONE`` and ``rst_n`` into ``hclk``
have no reset, so ``hresetn`` alone does not make sample-domain accesses fail. After ``rst_n``
every stream input is unlocked, and valids that come before initialization is done are
ignored.

Scan
----

The block has 44 muxed-D scan chains, ``scan_in[43:0]`` to ``scan_out[43:0]``. Bits 8 *b* to
8 *b* + 7 are the eight chains of beam *b*, bits 32 to 39 the eight of the adaptation
partition, bits 40 to 42 the top's own chains on ``clk``, and bit 43 the top's chain on
``hclk``. A partition's chains run straight through the top's scan ports. No chain mixes the
two clocks, none ends on the first stage of a synchronizer, and none holds more than 1,200
flops. The length of each chain is given in Figures of the build (Scan chains).

From release 3.1 each level's chains are stitched toward its scan pins on the east edge: each
clock's flops are cut into horizontal strips, one a chain, and a chain runs out westward and
back through its strip, so both of its ends lie at the east edge. Chain 0 of each partition
(bit 8 *b* of beam *b*, bit 32 of the adaptation partition) holds the partition's northernmost
strip, and at the top bit 42 holds the north strip, bit 41 the middle and bit 40 the south.
The chain lengths are those of release 3.0, but which flops a chain holds, and so the order of
the shifted data, is new (specification, Scan).

The scan flops (``SDFHx1``) have only an inverted output, so every flop inverts the shifted
data, and a chain with an odd number of flops delivers the inverse of what entered it. The
table in Figures of the build marks the chains whose output is inverted.
``build/LEVEL/reports/scan_chains.txt`` lists the flops of every chain in chain order.

For shifting, ``scan_mode`` is held at 1 and ``scan_en`` at 1, ``rst_n`` and ``hresetn`` stay
high, and both ``clk`` and ``hclk`` run at 10 ns. ``scan_in``, ``scan_out`` and
``scan_en`` then have 3 ns of the cycle outside the block. Because the shift mode does not hold
``scan_en`` constant, its analysis at 10 ns also covers a capture cycle with ``scan_en`` at 0
on each clock. Between the two clocks it times setup against the crossing bound but not hold,
so a capture must pulse ``clk`` and ``hclk`` in separate cycles, or mask the registers that
capture data from the other clock: on ``clk`` the first stage of the request synchronizer
(``u_handshake.u_request_sync``) and the 43 bits of the request register
(``u_handshake.dst_request``), on ``hclk`` the first stages of the acknowledge and
initialization synchronizers (``u_handshake.u_ack_sync``, ``u_init_sync``) and the 33 bits of
the response register (``u_handshake.src_response``).
In functional use ``scan_en`` and ``scan_mode`` must be 0. The SRAM wrappers hold every chip
enable off while ``scan_en`` is 1, so shifting never writes a memory. ``scan_mode`` is read by
no logic in the block and is kept for the chip's test controller, since every reset below the
synchronizers is synchronous and the chains control it. ``make scan-shift`` simulates a shift
through every chain of the assembled final netlists.

Power and supply
----------------

Power is estimated on the testbench's workload run (``+test=workload``, all four beams active
and adapting) at the typical corner, with ``clk`` at the grade's period (1.0 or 0.909 ns),
``hclk`` at 2.0 ns as on the chip, and each partition at the power of its own run at the same
grade. It is an estimate, because the SRAM models give typical figures only and the activity
comes from a run without cell delays. The
figures for each level and their breakdown are in Figures of the build (Power and IR drop).

The block's static IR drop budget is 2.5% per rail, shared as 1.75% for the top and 0.75% for
each partition. Each partition is analysed with its supply fed only at the via sites where the
top's M7 pairs land on the partition's M6 straps, 700 sites a net in a beam and 1,014 in the
adaptation partition. ``make feed-sites`` reads these sites from the routed top
(``flow/feed_sites.tcl``), checks that all four beams see the same sites, and writes them into
``signoff/fde_beam.feeds.toml`` and ``signoff/fde_adapt.feeds.toml``, and ``make signoff``
fails when the committed files differ from the routed top. The top is analysed with ideal
supplies on every one of its M9 supply pins, with each partition's current drawn at its
abstract's supply pins, the feed sites (Views). Each grade's analysis adds that grade's
estimate of each SRAM's power (1.5 and 0.8 mW at 1.0 GHz, 1.65 and 0.88 mW at 1.1 GHz) and
reads the partitions' runs of the same grade.

This places a requirement on the chip's grid. It must deliver the supply to every M9 strap of
the block, VDD and VSS alike, and keep its own drop down to those straps within the chip's
budget, which is separate from the block's 2.5%. The specification (Floorplan, Power grid)
estimates that bumps feeding M8 and M9 of the kit directly would hold the top's 1.75% only near
a 40 um micro-bump pitch for each net, and not at a 150 um flip-chip pitch. At a C4 pitch the
chip needs a grid above M9 that spreads the current to every strap.

Changes in release 3.1
----------------------

Release 3.1 is a drop-in for release 3.0: the same outline, pins, pin order, port timing in
cycles of ``clk``, function, ``ID`` (0x46441003) and register map. Sign-off's ``frozen`` check
holds the top's ports, pins, pin order and outline to release 3.0's routed top
(``signoff/fde_top-3.0.def``), and ``make supply-pins`` holds its supply pins. What changes for
integration:

- Grades: the 1.0 GHz grade of release 3.0 and a 1.1 GHz grade (``clk`` at 0.909 ns), both
  signed off on the same layouts, each with its own hand-off folder (Views), Liberty, SDC,
  budgets and partition views. At 1.1 GHz the partitions keep 250 ps of each functional port's
  cycle and the top has 659 ps; the block's port budgets in nanoseconds are those of 1.0 GHz
  (Figures of the build, Budgets and the final run against them).
- Layout: every level is laid out again from release 3.0's netlists of the partitions; the
  top is synthesized again from the same RTL and script, since it reads the partitions' new
  timing views. The scan chains of every level are stitched toward the scan pins on the east
  edge, so the shifted order of every chain is new (Scan). Timing, power and drop are those of
  the new layouts (Figures of the build).
- Supply: the top's grid, its M8 and M9 supply pins and every feed site are as released. The
  partitions' abstracts draw their supply pins at the feed sites (Views). The top's static drop
  is read with each partition's current at those sites, and so falls from 1.697% in release
  3.0 to the figure in Figures of the build (Power and IR drop); release 3.0's figure took a
  beam's current on the beam's middle line.

Changes in release 3.0
----------------------

Release 3.0 is the block for a chip that carries its four blocks in a column beside the beam
router, which abuts each of them on its west side. It keeps the function, the register map,
the port timing in cycles of ``clk`` and the timing, power and area targets of release 2.2.1,
and changes the outline and the pins. It is a new mask set: every level is synthesized and
laid out again from one RTL, and no view of release 2.2.1 carries over. What changes for
integration:

- Outline: 209.52 um wide and 334.80 um high (70,147 um2, width over height 0.6258), where
  release 2.2.1 was 334.8 by 209.52 um. The specification (Floorplan) derives it.
- Pins: every stream and the loop-back on the west edge, north to south in release 2.2.1's
  order (beam 0, beam 1, loop-back, beam 2, beam 3), where they ran west to east on the south
  edge. Bit 0 of each bus, which stood furthest west, now stands furthest north. AHB-Lite, the
  clocks, the resets and the scan ports move from the north edge to the east edge. Signal pins
  are on M4, where they were on M5. The names, directions and budgets of the pins do not
  change (Pins).
- Function: release 2.2.1's change is folded into the sources. ``rtl/``, ``model/`` and
  ``tb/`` are release 2.2's with release 2.2.1's RTL, model and bench patches applied, and the
  testbench vectors are written again by the model. Software sees release 2.2.1's register map,
  ``RELOCK_STOP`` and ``ADAPT_STOP`` included, and ``ID`` reads 0x46441003 as in release 2.2.1,
  so only the chip's own identification tells the two products apart. ``eco/`` keeps release
  2.2.1's patches as a record, and make no longer reads it.
- One grade: 1.0 GHz. The 1.1 GHz grade of releases 2.0 to 2.2.1 is not part of release 3.0,
  and the hand-off has one set of Liberty, SDC and partition views (Views). Every level is
  still synthesized and repaired against the 0.909 ns constraints of that grade, which keeps
  the netlists that sized the partitions and leaves a margin for the longer wires of the new
  outline. Sign-off, flat timing and the hand-off run at 1.0 GHz only.
- Clock: ``clk`` enters on the east edge and the stream registers stand in the west strip, so
  the arrival at the port registers, from which the budgets count, is new (Clocks, and Figures
  of the build).
- Scan: still 44 chains on the same ports. ``RELOCK_STOP`` is now an ordinary register on one
  of the top's ``clk`` chains, and the lengths are new (Figures of the build, Scan chains).
- Spares: 16 islands in each beam, 19 in the adaptation partition and 32 at the top, all
  unused, with the revision field in tie cells as in release 2.2.
- Timing, power and IR drop are those of the new layout (Figures of the build). Crosstalk is
  still not computed (Changes in release 1.1). What the final run leaves to absorb it is the
  flat setup slack at SS and the flat hold slack at SS and FF, in Figures of the build (Timing
  summary).

Each product is built from the commit that holds it. The portrait, release 3.1, is built
from the main line by ``make signoff``, which rebuilds every level from a clean checkout to GDS
and signs it off at 1.0 GHz under ``signoff/fde_beam_portrait.toml``,
``signoff/fde_adapt_portrait.toml`` and ``signoff/fde_top_portrait.toml`` and at 1.1 GHz under
the same names ending in ``_1g1``; then ``make handoff`` and ``make handoff HANDOFF_GRADE=1g1``
write its views. The main line builds the portrait alone; release 3.0 is built in a clean
clone of its own commit, as a landscape release is.

A landscape release is built in a clean clone of its own commit, where sign-off's lock check
has nothing to compare, as each landscape release was signed off. Its configurations include
limits that are no longer locked, and its bench is not the one locked now, so in a tree with
the current lock a landscape rebuild fails ``lock`` at every level (Design review, DR-52). For
release 2.2.1:

.. code-block:: sh

   git clone REPO kadina-2.2.1 && cd kadina-2.2.1 && git checkout c0d2737 && make signoff

where ``REPO`` is this repository. That gives release 2.2.1's verdicts at both of its grades,
and its ``make eco-handoff`` then writes its views. Earlier landscape releases are built the
same way from the commits that the README lists.

Landscape releases
------------------

The sections below describe the changes of the landscape releases, 1.1 to 2.2.1, newest
first. Their outline is 334.8 by 209.52 um with the streams on the south edge, and releases
2.0 to 2.2.1 come in two grades, 1.0 GHz and 1.1 GHz. Where they name a table of Figures of
the build, they mean that release's own integration notes, at its commit.

Changes in release 2.2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2.1 makes a relock of the loop-back framer stop adaptation, so that the weights do
not drift on an error whose loop-back has moved by a sample (Kadina-FDE interface, Relock
stop). It is a metal-only change of release 2.2's top: the placement and base layers of every
level are those of release 2.2, the partitions do not change at all, and the top's hand-off
LEF and every partition view are byte for byte release 2.2's, so the block drops into a chip
built for release 2.2. What changes for integration:

- ``CTRL[4]`` ``RELOCK_STOP`` (read and write, reset 1) and ``STATUS[19]`` ``ADAPT_STOP``
  (write 1 to clear). While ``RELOCK_STOP`` is 1, a loop-back relock clears every ``ADAPT_EN``
  bit and sets ``ADAPT_STOP`` if adaptation was on. Every ``CTRL`` write also writes bit 4,
  so software written for release 2.2 that writes ``CTRL`` with 0xF turns the stop off and sees
  the behaviour of release 2.2; to keep the stop it writes 0x1F.
- A system whose transmit chains return the loop-back at a different frame phase for each beam
  relocks at every loop-back switch, and must write ``RELOCK_STOP`` as 0. The stop is only for
  systems whose loop-back keeps one phase for every beam and through each switch.
- After a stop, software finds the alignment again with adaptation off, by stepping ``ALIGN``
  and reading ``ERR_ENERGYb``, then clears ``ADAPT_STOP`` and enables (Kadina-FDE interface,
  Relock stop).
- ``ID`` reads 0x46441003.
- Masks: the revision changes M2 to M7 and V1 to V6, twelve layers (``make eco-masks`` writes
  the list into the hand-off). Every base layer, V0 and M1 are release 2.2's.
- Spares: 33 of the top's 588, in the islands ``registers`` (15, one spare flop left),
  ``north_2`` (14) and ``ahb`` (4); every other island keeps its 21 cells and both flops, and
  the partitions' islands are untouched (``runs/eco-2.2.1.rst``). The spare flop that holds
  ``RELOCK_STOP`` is clocked from a leaf of the ``clk`` tree and is on no scan chain; the 44
  chains and their lengths do not change.
- Timing, power and IR drop are those of release 2.2 within the figures' last digit: the
  new paths have 42.5 ps of setup slack or more at 1.1 GHz on the top's own extraction, and
  flat timing's worst paths lie elsewhere (Figures of the build).

Release 2.2.1 is built by ``make signoff`` at its commit (tag ``v2.2.1``). Make rebuilds release
2.2's layouts from ``rtl/`` and ``flow/``, which are release 2.2's, holds them to the release's
committed digests (``make base-check``), and applies the ECO from ``eco/release-2.2.1``: the
RTL, model and bench patches on a copy of the sources, and the edit file on the routed top.
Release 2.2 is built by ``make signoff`` in a checkout of ``28532cb`` (tag ``v2.2``), and each
earlier release likewise from its own commit.

Changes in release 2.2
~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 lays out every level again with spare cells in its base layers and a revision
field that a metal change can set, on the outline, pins, pin order and port timing of release
2.1 at both grades. The partitions' RTL is unchanged, every port behaves in the same cycle of
``clk``, and each partition's LEF and the top's hand-off LEF are byte for byte those of
release 2.1 (and so of 2.0.1): the partitions' obstructions did not change. What changes for
integration:

- Spare islands (Kadina-FDE specification, Spare cells and revision field): 14 in each beam,
  16 in the adaptation partition and 28 at the top, 21 RVT cells each (two scan flops on
  ``clk``, four NAND2, four NOR2, two inverters, two buffers, two AOI22, two OAI22, an XOR2 and
  a tie cell of each polarity). ``build/LEVEL/reports/spare_islands.txt`` lists every island
  with its place and cells. An ECO uses them in metal alone: the ECO stage
  (``flow/eco_metal.tcl``) takes a list of connections, lifts ``dont_touch`` from exactly the
  spares and tie nets that it rewires, routes the touched nets again and writes the final
  views, with placement and base layers unchanged (``runs/eco-trial-2.2.rst``). The spare
  flops are on no scan chain; the chains and their lengths are as before.
- ``ID`` still reads 0x46441002. Its revision byte now comes from eight tie cells beside the
  north channel's islands, so a metal-only release can step it.
- The partitions' views are handed over at each grade (``partitions/GRADE/``), and a second
  typical view of each carries its power (Power views). The top's own sign-off keeps reading
  the timing views.
- Power at TT on the workload, the Liberty figure: 128.71 mW at 1.0 GHz and 140.54 mW at
  1.1 GHz for the block, 0.06% below release 2.1. The clock power of each level moved by less
  than 0.05 mW with the spare flops on the tree. Static IR drop with the SRAM estimates added:
  the top 0.540% and 0.592%, the beam 0.469% and 0.514%, the adaptation partition 0.226% and
  0.246% (Figures of the build).
- The trees are longer and wider for the spare flops: flat skew 54.8 ps at SS (39.1 ps in
  release 2.1) and insertion 367.6 ps, both well inside the limits; the partitions' clock pins
  carry new insertion delays in their timing views.

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is a new implementation of every level from the RTL, with the outline, pins, pin
order and port timing of release 2.0.1 at both grades. Every port behaves in the same cycle
of ``clk`` as before, and each partition's LEF is byte for byte that of release 2.0.1, so the
top's LEF footprint and pins are unchanged for the chip as well. What changes for
integration:

- Each SRAM clock runs only in the cycles in which the macro is accessed, behind a clock gate
  of its own (Kadina-FDE specification, SRAM clock gating). The gates open in ``shift``. No
  port, reset or test pin changes, and no new exception is needed at the chip.
- Power at TT on the workload (``hclk`` at 2.0 ns), the Liberty figure: 128.8 mW at 1.0 GHz
  and 140.6 mW at 1.1 GHz for the block, 47.6% and 47.8% below release 2.0.1 (245.8 and
  269.2 mW). Sign-off's own figure is 202.8 and 222.0 mW, because its drop analysis adds the
  specification's estimate to each of the 68 SRAMs (74.0 mW at 1.0 GHz, 81.4 mW at 1.1 GHz),
  so that no gated macro counts for less than the estimate.
- Static IR drop, with the estimates added: the top 0.659% and 0.724%, the beam 0.469% and
  0.514%, the adaptation partition 0.226% and 0.246% (1.0 and 1.1 GHz), inside the 1.75% and
  0.75% shares. The busy beam banks now draw about as much as before, and every other macro
  less.
- The partitions' timing views carry new clock-pin insertion delays, since each partition's
  tree was built again. The hand-off Liberty views carry timing only, as in earlier releases;
  power is given here and in that release's Figures of the build.
- Cell area: the partitions are back at 51.4% (beam) and 51.8% (adaptation) utilization at
  the floorplan and 52.7% and 53.1% routed, from 54.1% and 54.3% at the floorplan in
  release 2.0.1.

Changes in release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 keeps the layouts of release 2.0: the final DEF of every level is byte for byte
that of 2.0, and so are the views handed over, so nothing changes for chip integration. What
changed is the top-level testbench and what sign-off judges with it:

- The testbench takes ``hclk``'s period (``+hclk_period_ns``), so the workload runs at each
  grade's real clocks, ``clk`` at 0.909 ns or 1.0 ns against ``hclk`` at 2.0 ns, the phase
  drifting at 0.909 ns. Every output sample matches the model at both, and every register
  access after initialization, each with an idle cycle before it, has the specification's
  six wait states. The testbench refuses
  a ratio outside the specification's and clocks whose edges would meet.
- Sign-off's power check runs the workload with both periods at both grades, so the power and
  IR drop of the top at 1.1 GHz are judged by sign-off, and pass. The bound that stood in for
  the IR drop is gone. The figures are in Figures of the build (Both speed grades, Power and
  IR drop).
- Still simulated at 2:1 only: the other eleven runs of the top-level testbench, whose vectors
  were written for that ratio; ``tb/README.rst`` says which of them do not hold at 2.2.

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds the 1.1 GHz grade and is a drop-in for release 1.1 at either grade. The
outline, the pins and their order are those of 1.1, and every port behaves in the same cycle of
``clk`` as in 1.1. What the chip sees in nanoseconds at each grade is given in Kadina-FDE
interface (Timing in time). The register map and the ``ID`` value are unchanged.
Software sees one difference, in the wait states of a sample-domain register access, which
depend on the ratio of the two clocks.

Every level is implemented again from the RTL of release 1.1, synthesized and laid out against
the 1.1 GHz grade's constraints, and the one set of layouts is signed off at both grades. The
top is laid out again by the flow, not changed by an ECO. For chip integration:

- The top's LEF is byte for byte that of release 1.1, with the same outline, pins, pin order,
  supply pins and obstructions.
- The top's GDS, netlists, parasitics and timing models are new, and so are the partitions'
  views. Each grade has its own Liberty and SDC (Views). The Liberty of each grade against that
  of release 1.1, arc by arc, is listed in ``runs/release-2.0-liberty.txt`` for each corner. The two grades' Liberty
  files are equal at every corner, since a timing model holds no clock period; their SDC files
  differ in the period and in the bounds of one sample period. At SS the outputs come earlier
  than in 1.1 (``lpbk_sel`` by up to 242 ps, the streams' slowest transition by 179 ps), while
  ``ahb_hreadyout`` comes up to 112 ps later (642 ps at most, against the 1,100 ps that the
  0.9 ns output budget leaves of the 2 ns period) and the setup requirement of ``ahb_hsize``
  grew by up to 90 ps (430 ps). The model's minimum period of ``clk`` is 851.6 ps.
- The top's port budgets are those of release 1.1, in nanoseconds, at both grades (Budgets).
- The mean arrival of ``clk`` at the top's port registers, from which the budgets count, is
  listed at each grade in Figures of the build (Both speed grades), from the top's sign-off and
  from flat timing. Arrival times do not depend on the period, so the beam router can clock its
  registers the same way at both grades.
- Power at TT on the workload run is listed for the whole block at each grade in Figures of the
  build (Both speed grades), and for each level in Power and IR drop. The top's power and IR
  drop at 1.1 GHz are not judged by sign-off (below).

Crosstalk is still not computed (see Changes in release 1.1). To leave room for it, the setup
repair of every level aimed at 10 ps of slack on the routes at 1.1 GHz. What the final run
leaves to absorb it at each grade is the flat setup slack at SS and the flat hold slack at SS
and FF, given in Figures of the build (Both speed grades). Hold does not depend on the period,
and the setup margin at 1.1 GHz is the smaller one.

In release 2.0 the top-level testbench ran ``hclk`` at exactly twice the ``clk`` period with a
fixed phase, so neither grade's real clock ratio was simulated with the whole block. The unit
test of the register crossing and the AHB-Lite slave (``tests/crossing``, ``make crossing``)
covers both ratios with a drifting phase and a reset in each cycle of a transfer.

The same fixed ratio left the power and IR drop of the top at 1.1 GHz unjudged by sign-off in
release 2.0: the power check wants the workload with ``hclk`` at 2.0 ns beside ``clk`` at
0.909 ns, and the testbench could only run ``hclk`` at 1.818 ns there. Both checks were listed
as open and the top's verdict at 1.1 GHz was OPEN, with the total read on that run and a bound
on the drop (1000/909 times the 1.0 GHz drop) standing in. Release 2.0.1 closes both (Changes
in release 2.0.1).

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the per-beam error energy readout, ``ERR_ENERGY0`` to ``ERR_ENERGY3`` at 0x040
to 0x04C (read-only), and the ``ID`` register reads 0x46441002 (revision 2). What software sees
is described in Kadina-FDE interface (Register map, Error energy). The top was changed by a
functional ECO on its routed database of release 1.0.1, so for chip integration:

- The top's LEF is byte for byte that of release 1.0.1: outline, pins, pin order, supply pins
  and obstructions are unchanged, and so are the partitions' LEF, Liberty and GDS.
- The top's GDS, netlists, parasitics and timing models are new. The Liberty of 1.1 against
  that of 1.0.1, arc by arc, is listed in ``runs/release-1.1-liberty.txt`` for each corner.
- At the ports the changes are in the AHB-Lite inputs and in ``scan_out[41]``. The slow
  model's setup requirement of ``ahb_haddr`` grew by up to 201 ps (to 593 ps, against the
  1,100 ps that the 0.9 ns input budget leaves of the 2 ns period), of ``ahb_hwrite`` by 98 ps
  and of ``ahb_hsize`` by 83 ps, since the slave's decode now also knows the new addresses.
  ``scan_out[41]`` comes up to 166 ps later, as its chain now ends at the new registers.
  The streams, the loop-back and ``ahb_hrdata`` moved by 9 ps at most.
- Scan chain 41 is now 820 flops long (597 before), so a shift takes 884 cycles of ``clk``;
  the chain list in Figures of the build gives the new order.

Crosstalk is not computed for this block. It needs a static timing analyser with
signal-integrity analysis (crosstalk delay and glitch from coupled parasitics), and none of the
timers on this machine (OpenSTA, the router's own and the sign-off command's) computes it; the
parasitics they read ground every coupling capacitance. The final run of release 1.1 leaves,
in flat timing over both levels, +25.9 ps of setup slack at SS and +30.3 ps (SS) and +5.9 ps
(FF) of hold slack to absorb it; each level alone in sign-off has at least +18.5 ps of setup
at SS and +5.3 ps of hold at FF.

Reference model
---------------

``model/`` holds a bit-exact Python model of the datapath (Python 3 and numpy). It follows the
integer arithmetic of the specification and takes ``COEF_W``, ``STEP_FRAC`` and
``GRAD_SCALE`` from ``rtl/fde_pkg.sv``, so the model and the RTL share their constants.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - What it does
   * - ``python3 model/test_model.py``
     - checks the model against floating point, linear convolution and a point-by-point
       transform, in a few seconds (``--long`` adds 10,000 updates with loop-back noise)
   * - ``python3 model/scenarios.py [NAME ...]``
     - writes the testbench vectors ``tb/vectors/NAME/`` for ``pass``, ``workload``,
       ``align0``, ``align300``, ``align511``, ``stream``, ``lpbk`` and ``step``
   * - ``python3 model/gen_vectors.py SCENARIO --out DIR``
     - writes engine, beam, update, framer and closed-loop cases as hex files with a
       ``scenario.txt`` that describes them

The vector folders hold the pin-level stimulus (``in0.hex`` to ``in3.hex``, register and
loop-back events, parameters) and the expected output of every beam (``exp0.hex`` to
``exp3.hex``), as described in ``tb/README.rst``. The top-level testbench compares every output
sample bit-exact against these files in the runs ``+test=workload``, ``align0``, ``align300``,
``align511``, ``stream``, ``lpbk`` and ``step``. The runs ``+test=reset`` and
``+test=reset_random`` compare their first pass with the model's ``pass`` scenario and every
later pass with the first. ``+test=ahb`` and ``+test=reset_sweep`` check registers and reset
behaviour and use no model output.

Figures of the build
--------------------

The tables below are written by ``doc/integration_figures.py`` from a build folder. It reads
the layouts that ``build/release/1g0`` and ``build/release/1g1`` link (the final DEF of the
top, the chain lists, and each partition's floorplan log and placed and final summaries), the
flat timing in ``build/flat/1g0`` and ``build/flat/1g1``, the sign-off report of each level at
each grade in ``build/signoff/LEVEL_portrait/report.json`` and
``build/signoff/LEVEL_portrait_1g1/report.json``, and the configurations, constraints and pin order
in ``signoff/``, ``constraints/`` and ``flow/west_pin_order.txt``. It is run from the
repository as ``python3 doc/integration_figures.py build`` after ``make signoff``
(``--build-commit`` names the commit of a build that another checkout made). It refuses to
write anything when an input is missing or a line cannot be read, when the west pins of the
top's DEF do not follow ``flow/west_pin_order.txt``, or when that DEF is not the one that the
top's sign-off report judged. It accepts no missing figure. The fragment names the commit and
the build folder that it was generated from.

.. include:: integration_figures.rst
