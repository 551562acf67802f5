Floorplans of release 3.0
=========================

Release 3.0 turns the block to a portrait outline, so every level got a new floorplan. Each
was judged at detailed placement, with the global router's estimate beside it, before any
level was routed. Slack figures in this record are at SS against the layout's 0.909 ns clock,
with scan, the SRAM clock gates, 5% OCV and 30 ps of uncertainty in, from the flow's stage
reports (``build/LEVEL/reports/*.summary``). Sign-off is at 1.0 ns, so each figure there is
about 91 ps better.

Beam partition
--------------

The first floorplan held. The landscape core turned a quarter (190.08 um of rows, 200 rows)
read 51.74% at the floorplan with 16 spare islands. Placed, it read 52.3%, with +21 ps of
setup (+4 ps on the global router's estimate) and 13 gcell edges one track over capacity, all
at the east side of the west bank column, where the banks' pins face the engine.

Adaptation partition
--------------------

Turned as the plan gave it (136.62 um of rows, 390 rows), the partition read 52.14% at the
floorplan, over the 52% bound. The plan's 51.93% came from the landscape's area, but in the
portrait the memories break more rows, and the end caps took 2,188 of 2,699 tap cells. The
width grew to 138.78 um (137.70 um of rows), which reads 51.73%. The same width also lets both
edges clear the top's M7 straps: placed 1.62 um in from the beams' east line, the partition's
west edge lies 0.808 um from the nearest strap and its east edge 1.348 um.

The floorplan check then found the error memory's pins turned into the tap memories: the 5 um
in front of its pins overlapped both tap memories by 0.14 and 0.19 um, since the gap between
them (21.26 um) is lower than the memory (21.6 um). The memory moved 6.08 um east of the second
tap column and the banks 3.5 um east with it. The spare check found the rows east of the
channel-estimate memory 42.6 um from an island, so four islands now stand down its west side.
With 19 islands the partition reads 51.77% at the floorplan and 52.2% as placed, with -10 ps
of setup (-12 ps on the router's estimate), about 1% of the period.

.. list-table::
   :header-rows: 1

   * - Adaptation floorplan
     - Floorplan
     - Placed
     - Setup, placed / routed estimate
   * - landscape core turned, 136.62 um of rows
     - 52.14%
     -
     -
   * - 137.70 um of rows, 17 islands
     - 51.73%
     - 52.2%
     - +10 / +17 ps
   * - error memory and banks moved, 19 islands
     - 51.77%
     - 52.2%
     - -10 / -12 ps

Top
---

The first placement of the top, on views written from the partitions' placement, read
-528 ps. Every failing path started at the frame timer's cycle counter. The placer had put the
counter's flops in the east channel, where the partitions' frame strobes leave, and its decode
in the top core, beside the reference delay and the stream framers that also read it, so the
counter's own paths crossed the adaptation partition four times:

.. code-block:: text

   u_frame.cycle[1] -> u_frame.pair[2]   -527.9 ps   5 wires over 19 fF
   u_frame.cycle[1] -> u_frame.block[1]  -485.2 ps

The frame timer now stays in a placement region of the top core, (26, 155) to (50, 185) um,
beside the loop-back pins and in reach of all four stream framers. Placed again, the top read
+65 ps on the same views.

On the partitions' routed views the placed top read -225 ps (-153 ps on the router's estimate).
The worst paths carry status flags from the top core to the register file in the east
channel, such as ``u_capture.skip[1]`` to ``u_regs.sticky[17]``. Placement's design repair
buffers them on a straight line over the adaptation partition, and legalization moves each
buffer to the nearest row, north or south of the partition in turn, so the path zigzags
across it. The clock tree stage's timing repair buffers these nets again around the
partition, and it read +83 ps with the tree built, before routing.

The spare check found three places beyond 30 um of an island: the west strip beside the middle
band on both sides and the top core at the adaptation partition's west edge. Two islands in
the west strip and one in the top core were added.

First full pass
---------------

Every level routed and streamed, on commit ``c5d52e8``, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold SS / FF (ps)
     - Utilization routed
   * - beam
     - +10.8
     - +23.5 / +8.6
     - 53.2%
   * - adaptation
     - +22.6
     - +24.6 / +5.5
     - 53.2%
   * - top
     - +77.6
     - +40.0 / +14.0
     - 84.2%

Flat timing over both levels at 1.0 GHz read +122.1 ps of setup and +29.1 / +6.9 ps of hold,
with 43.1 / 26.0 ps of skew and 330.6 / 199.1 ps of insertion at SS / FF. Both partitions
passed every sign-off check but ``record`` (no row yet). Scan shift passed through all 44
chains.

The top's first sign-off run on this pass failed ``drc`` on one rule that stock blocks do not
break, V1.S.1 (the spacing of V1 cuts on parallel M2 tracks that are not aligned), with 141
markers in the 143 windows that the deck ran on, every one at y = 54.0 um, where beam 3's
north edge meets beam 2's south edge:

.. code-block:: text

   FAIL  drc  3 of 4 items passed
         fail rule/V1.S.1: 141 of 'Min. spacing between V1 instances on parallel M2 tracks,
         if they are not aligned with each other : 27nm' at (27.69, 54.00) in fde_top, ...

Both beams' rows ran to that edge, so each beam's edge rail and its M1 to M2 cuts lay 18 nm
from the other's. The beam now leaves its top row empty, and its rows stop five sites short of
the west and east edges in place of ten, which keeps the core area: 51.85% at the floorplan
with the spares, in place of 51.74%. Its outline, pins and feed sites do not change.
