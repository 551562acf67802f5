Floorplan
=========

The block is laid out in one row: beams 0 and 1, the adaptation partition, beams 2 and 3.
Every wide stream enters and leaves on the south edge, straight below the beam that uses it,
and the fabric port, the clocks and the scan ports enter on the north edge. The partitions
are sized from their measured cell and SRAM areas at 52% utilization, and the top outline is
1.6 times as wide as it is high. This page derives those sizes. The layout scripts are in
``flow/``, with one settings file for each level (``flow/fde_beam.tcl``,
``flow/fde_adapt.tcl``, ``flow/fde_top.tcl``).

The figures below come from the current synthesized netlists. They are set again at RTL
freeze, when the outline is fixed.

Grid
----

ASAP7 rows are 0.27 um high and sites 0.054 um wide. The scripts place every object on
these grids:

- Outlines are whole sites wide and whole rows high.
- SRAMs lie flush with the core edge on their outer side and at a multiple of 0.048 um in y,
  so that their M4 pins fall on M4 tracks. Their pins face the logic (the kit's SRAMs have
  all pins on one edge, so a west column is mirrored and an east column is not).
- Partitions sit at multiples of 0.432 um in x, the common multiple of the site and of the
  M5 track pitch (0.048 um), so that their pins stay on the top's tracks. Their y positions
  are whole rows.
- Pins lie on M5 tracks on the north and south edges. A row of pins is spread over whole
  tracks from its first pin, so the same row drawn in a partition and at the top lines up
  exactly.

Utilization counts cells, taps and SRAMs over the core area, with each flop counted as the
scan flop that replaces it. A partition's height follows from its width:

.. code-block:: text

   height = (cell area + SRAM area) / (0.52 * width - tap area per um of height)

rounded up to a whole row. Placement repair and the scan-enable tree then add about 0.7% of
the core.

SRAM keep-out
-------------

Rows stop 1.08 um (20 sites) short of an SRAM's sides and 0.54 um (two rows) short of its
top and bottom. On the pin side the 1.08 um leaves room for the M4 escapes of the pins and for
the via stacks in front of them, and keeps the hold buffers that the SRAM inputs will need
next to the pins rather than on them. Stacked SRAMs stand 1.08 um apart, which is inside both
keep-outs, so no short row is left between them.

All outer SRAMs are flush with the core edge, so no row is cut into a piece shorter than
14 um beside them. Every row piece also ends in a tap cell at both ends.

Beam partition
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after the scan swap, with taps
     - 2,414 um2
   * - SRAMs (5 x 128x64 at 361.2 um2, 8 x 64x28 at 87.8 um2)
     - 2,508 um2
   * - width (five feed pitches of the top's M7 straps, see below)
     - 51.84 um
   * - height at 52%
     - 183.06 um (678 rows)
   * - utilization at the floorplan
     - 51.9%

The input ring (two 128x64) is stacked at the south-west corner and the output memory at the
south-east corner, above the stream pins. The weight memory is at the north-west corner and
the capture memory at the north-east corner, below the adaptation-side pins. The eight
working banks stand in two columns of four at mid-height, set 0 on the west edge and set 1 on
the east edge, with the engine between them. Between the 128x64 columns the rows are
51.84 - 2 x 16.72 - 2 x 1.08 = 16.24 um wide, and 20.42 um between the banks.

Pins: ``bin_*`` over the west half and ``bout_*`` over the east half of the south edge.
On the north edge ``wt_*`` over the weight memory, ``sp_*`` over the capture memory, and
between them ``rst_n``, ``frm_*``, ``sts_*``, the scan ports and ``clk`` at the middle.

Adaptation partition
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after the scan swap, with taps
     - 3,012 um2
   * - SRAMs (8 x 64x28, 4 x 256x34 at 375.1 um2, 256x128 at 1,404.5 um2, 128x64)
     - 3,968 um2
   * - width
     - 99.36 um
   * - height at 52%
     - 135.27 um (501 rows)
   * - utilization at the floorplan
     - 51.9%

Its SRAMs are 321.6 um high in all, more than two edge columns of 135 um can hold, so the
small ones move to the middle. The channel-estimate memory
(84 um high) and tap set 0 fill the west edge (84 + 1.08 + 42 = 127.1 um), tap sets 1 to 3
the east edge (3 x 42 + 2 x 1.08 = 128.2 um). The working banks stand in two facing columns
in the middle, 16.2 um apart so that the rows between them are 14 um long, with the engine
between them. The error memory sits below the banks at the middle of the south edge, next to
the ``err_*`` pins.

Pins: the beam side (``sp_*``, ``wt_*``), the channel-estimate writes ``ch_*``,
``cfg_step``, ``frm_block``, ``sts_*``, the scan ports and ``clk`` (middle) on the north
edge, ``err_*`` on the south edge.

Top
---

.. code-block:: text

    x:  0      51.84   103.68  111.024       210.384 217.728  269.568   321.408
        +-------------------------------------------------------------+
        |              north channel (AHB, registers, pipes)          |
        +--------+--------+---+---------------+---+--------+---------+
        |        |        |   |    u_adapt    |   |        |         |
        | beam 0 | beam 1 |   |               |   | beam 2 | beam 3  |
        |        |        |   +---------------+   |        |         |
        |        |        |   | ref. | top | ref|  |        |         |
        +--------+--------+---+---------------+---+--------+---------+
        |              south strip (stream port registers)            |
        +-------------------------------------------------------------+

The widths come from three conditions:

- The beams stand at multiples of the M7 feed pitch P = 10.368 um (24 x 0.432 um), so that
  the top's M7 straps cross all four at the same places and one power run serves all four.
  The beam width is 5P = 51.84 um, and beam 2 starts at 21P = 217.728 um.
- The two 256x64 reference memories (42 um high) fit below the adaptation partition, so its
  height is at most 183.06 - 42 - 1.08 = 139.98 um. At its area of 13,423 um2 (6,980 um2 at
  52%) that needs a width of at least 95.9 um. Its west column needs a height of 127.1 um,
  so the width is at most 105.6 um.
- The adaptation partition and its two columns fill 11 feed pitches (114.048 um) between
  beam 1 and beam 2. A width of 99.36 um (230 x 0.432 um) lies inside that range and leaves
  columns of (114.048 - 99.36) / 2 = 7.344 um, under the 12 um limit. They carry the clock
  trunk and the repeaters of the north-south nets. A soft placement blockage keeps other
  logic out of them.

That gives a width of 4 x 51.84 + 99.36 + 2 x 7.344 = 321.408 um, and a height of
321.408 / 1.6 = 200.88 um (744 rows). The south strip is 6.48 um (24 rows), enough for the
stream port registers and framers at about 20% density. The north channel is what remains,
200.88 - 6.48 - 183.06 = 11.34 um. It carries the horizontal buses between the adaptation
partition and the beams (on each side about 210 wires for ``wt_*``, ``sp_*`` and the frame
strobes), against 236 M4 and 177 M6 tracks. A trial global route of the placed top uses 23%
of M4 and 21% of M6. The floorplan refuses a north channel under 10 um, and then the widths
are derived again. Beams 0 and 1, and 2 and 3, abut.

Pins: each beam's ``bin<b>_*`` and ``bout<b>_*`` stand directly below the beam's own
``bin_*`` and ``bout_*`` pins, in the same order (west to east: beam 0, beam 1, loop-back,
beam 2, beam 3), and the loop-back pins below the reference delay. ``clk`` is at the middle
of the north edge, with ``rst_n`` beside it and the AHB port and ``hclk`` to the west. Each
scan port that feeds a partition stands straight above that partition's pin, and the top's
own chains, ``scan_en`` and ``scan_mode`` east of the adaptation partition's scan pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Width
     - Pitch (each net)
     - Role
   * - M1, M2
     - all
     - 0.018 um
     - 0.54 um
     - rails on the cell rows
   * - M5
     - all
     - 0.12 um
     - 5.4 um
     - vertical straps over rows and SRAMs (M4 SRAM pins joined here)
   * - M6
     - all
     - 0.288 um
     - 5.4 um
     - horizontal straps, the partitions' supply pins
   * - M7
     - top
     - 0.544 um
     - 10.368 um
     - vertical straps over the whole block, landing on every M6 strap they cross
   * - M8
     - top
     - 1.6 um
     - 10.8 um
     - mesh
   * - M9
     - top
     - 1.6 um
     - 20.736 um
     - mesh, the top's supply pins

M6 and M8 are both horizontal, so a partition's M6 straps are fed only where M7 crosses them.
In each feed pitch VDD lies at P/4 and VSS at 3P/4 from the west edge of a beam (2.592 um and
7.776 um, then every 10.368 um), clear of the partition edges. These crossings are the
partition's feed points for its own drop analysis; for the adaptation partition, at
x = 111.024 um, they fall at 5.616 um (VDD) and 0.432 um (VSS) from its west edge, then every
10.368 um.

The drop along an M6 strap between two feed points is the partition's main share. A strap
0.288 um wide has about 1.3 ohm/um and carries a band of 5.4 um by P. At an assumed 80 mW
for a beam (its 13 SRAMs draw 36 mW in the kit's Liberty) the band draws 0.69 mA, which gives
0.69 mA x 1.3 ohm/um x 10.368 um / 8 = 1.2 mV, 0.17% of 0.7 V, against the partition's
0.75%. This is a hand estimate; the sign-off power run replaces it.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um,
since the default arrays break the kit's via spacing rules above M6.

Scan
----

Plain flops are replaced by ``SDFHx1`` after the floorplan, with the enable on ``scan_en``.
After a first global placement each clock's flops are cut into vertical strips, one for each
declared chain. A chain runs down the west half of its strip and back up the east half, so
both ends are near the scan ports on the north edge. Each scan output gets a buffer near its
pin. A synchronizer's first stage (a flop fed straight from another clock or from a flop with
an asynchronous reset) is never the last flop of a chain. ``SDFHx1`` has only QN, so each
flop inverts the shifted data. The chains are listed in order in
``build/<level>/reports/scan_chains.txt``.

``scan_en`` gets a buffer tree: a buffer at the middle of each 10 um square of loads, then one
for each 40 um square of those buffers, and so on until the port drives at most twelve.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Longest chain
   * - beam
     - 2,205
     - 8 on ``clk``
     - 276
   * - adaptation
     - 3,141
     - 8 on ``clk``
     - 393
   * - top
     - 1,915
     - 3 on ``clk``, 1 on ``hclk``
     - 595
