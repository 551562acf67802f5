Closure on the outline of the RTL freeze
========================================

The outline goals of the top (at most 72,000 um2, 1.59 to 1.61 times as wide as high) were
set at RTL freeze, when the first full pass stood on a 362.88 by 226.8 um outline. These runs
took the block to that outline, moved the partitions' drop analysis to their real feed points
and burnt the remaining misses down by class. Slack figures are in ps, "flow" figures come
from the layout stages' own reports and "sign-off" figures from ``signoff run``.

Outline
-------

On the old outline the channel rule, which now measures every gap along a partition edge
and not only the columns, fails ten gaps (``make check-floorplan`` on the old placed top)::

    FAIL fde_top channels: u_beam0 north: 54.540 um to the die edge (x 0.000 to 62.208 um), over 12 um
    FAIL fde_top channels: u_adapt north: 31.590 um to the die edge (x 131.760 to 231.120 um), over 12 um
    FAIL fde_top channels: u_adapt east: 131.760 um to the die edge (y 172.260 to 195.210 um), over 12 um
    floorplan check of fde_top: 13 passed, 1 failed

The beam width had been tied to a 10.368 um feed pitch, six pitches wide. On a 10.8 um pitch
the beam is five pitches (54.0 um) and 191.16 um high at 52%, the adaptation partition
104.976 um wide and 137.70 um high, and the north channel is derived from the 214 wires
across its busiest cut (11.88 um). The first floorplan derived the channel from both beams'
north pins, 298 wires, which gave 16.47 um and an aspect of 1.564. The inputs of both beams
on one side can share one bus up to each beam's pipe registers, and only the outputs need
wires of their own, which is what the Floorplan section of the specification now derives.

The beam at its new aspect was judged at placement before routing (``fde_beam-1.0-placed.png``).
The engine fills the middle between the bank columns, the ring and output logic gathers above
the stream pins and the weight and capture logic below the north pins, and the worst path
after global route keeps 36 ps at SS. The routed beam then met timing with no router marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline
     - New outline (``e9524a7``)
   * - outline
     - 362.88 x 226.8 um, 82,301 um2
     - 334.8 x 209.52 um, 70,147 um2, aspect 1.598
   * - north channel
     - 54.54 um
     - 11.88 um
   * - worst slack after placement (flow, SS): beam / adapt / top
     - +26 / +25 / +122
     - +37 / +60 / +84
   * - global route of the placed beam
     - a 107% spot on 0.3% of the beam
     - 9 edges over the adjusted capacity by one track each, all with free tracks; tightest
       spot 108% on 0.9% of the beam, at the west bank column
   * - global route of the placed top
     - 1 to 3 edges over
     - no edge over capacity, tightest spot 98% (north channel)

IR drop at the feed points
--------------------------

Fed only at the via sites where the top's M7 straps land on its M6 straps (``sign-off
--only power,ir`` with ``power.sources`` from ``flow/feed_sites.tcl``), the old beam read
0.893% on VDD and 0.913% on VSS against its 0.75% share, where the same layout fed over its
whole M6 pins had read 0.52%. The grid now has M7 pairs every 5.4 um and partition M6 straps
every 2.7 um (Power grid in the specification).

.. list-table::
   :header-rows: 1

   * - Level
     - Feed
     - VDD
     - VSS
   * - beam, old grid
     - 186 sites a rail
     - 0.893%
     - 0.913%
   * - beam, new grid
     - 710 sites a rail
     - 0.484%
     - 0.488%
   * - adaptation, new grid
     - 1,020 sites a rail
     - 0.432%
     - 0.460%
   * - top, new grid
     - its M9 supply pins
     - 0.399%
     - 0.421%

The top's and the worst partition's drops add to 0.909% on VSS, against the block's 2.5%
(``make level-limits``).

Clock skew between the levels
-----------------------------

The first top on the new outline passed its own stages' timing, but flat timing over both
levels missed hold at FF::

    FAIL hold_slack_ps_func_fast: -17.35 (>= 0)
    Sample clock at slow: skew 73.42 ps, insertion 369.97 ps; partition clock ports u_beam0 122.1
      u_beam1 123.6 u_beam2 130.7 u_beam3 134.8 u_adapt 194.9

The 140 failing ends were the top's input-port registers in the south strip (``bin_*_q``).
Their budget counts from the block's mean clock arrival, and the beams' registers arrived 45
to 55 ps before the top's flops (301 against 354 ps at SS), which pulled that mean early. The
tree builder meets each partition's latest register, as its timing view gives it, with the
top's flops. The fix puts clock buffers ahead of each partition's pin until the middle of its
registers' range lies on the top flops' mean (``balance_partition_clocks`` in
``flow/clock_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold FF, flat
     - Failing ends
     - Skew SS / FF
   * - first top on the new outline
     - -17.35
     - 140
     - 73.4 / 61.4
   * - balanced after the tree, on the placement's estimate
     - -8.27
     - 9
     - 44.2 / 41.4
   * - balanced again after global route
     - +7.45
     - 0
     - 61.9 / 32.0
   * - balanced again on the extracted routes instead
     - -1.78
     - 1
     - 35.2 / 30.5
   * - with the top's ECO hold margin at 14 ps (``3a545fb``)
     - +5.37
     - 0
     - 35.2 / 30.5

The run balanced after global route passed, but the global router's estimate put the top's
flops 66 ps later than the extracted routes did, so the beams came out 26 ps late at SS; it
was not kept. On the extracted routes the beams' registers end 5 ps early at SS and 12 ps
early at FF, since a further buffer would leave the SS side 10 ps late. The rest, 10.5 ps
between the block's mean and the top flops' mean at FF, is held by the top's ECO, which puts
a delay cell in front of every end within 14 ps of hold (26 cells).

Sign-off
--------

On the layouts of ``3a545fb`` (the partitions' layouts are the same as at ``e9524a7``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
   * - ``fde_beam``
     - SIGNOFF PASS, 27 checks
     - +18.5
     - +6.0
   * - ``fde_adapt``
     - SIGNOFF PASS, 27 checks
     - +23.2
     - +5.3
   * - ``fde_top``
     - SIGNOFF OPEN, 28 checks passed, goals open
     - +103.7
     - +12.7

The top's first whole run on the new outline failed ``goals`` with an error::

    error outline_aspect: this run measured no figure width_um; it has all_levels_cells, ...
      die_area_um2, die_height_um, die_width_um and 60 more

The locked goal computes ``width_um / height_um``, and sign-off measures the die as
``die_width_um`` and ``die_height_um``. Goals defined in the project's own configuration as
``width_um = die_width_um`` are computed after the locked ones and do not help, and the lock
cannot be changed, so the item stands in ``signoff/pending``. The outline rule of
``make check-floorplan`` judges the same bounds in its place (334.8 x 209.52 um, 70,147 um2,
aspect 1.5979), and is shown failing on a die made 2% higher. ``die_area_um2`` passes in the
sign-off run (70,147 um2).

The excerpts ``signoff-LEVEL.txt`` hold each level's five worst setup and hold paths over
every mode and corner, written by ``runs/excerpt.py`` from the runs of the clean build named
in the README.
