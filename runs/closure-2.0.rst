Closure at 0.909 ns
===================

Release 2.0 lays every level out again from release 1.1's RTL, against the 1.1 GHz grade's
constraints (``constraints/grade_1g1.sdc``), and signs that one set of layouts off at both
grades. The work list was the 1,266 flat endpoints under +101 ps at 1.0 ns
(``timing-1g1-start.rst``): the complex multipliers' product stage in both partitions
(1,199 endpoints, worst -65.09 ps at 0.909 ns), the top's error-energy squarer (-29.29 ps),
and a few stages around them. Three runs decided the result. No RTL changed, and no register
was added or moved.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Beam
     - Adaptation
     - Top
     - Decided
   * - A: synthesis and placement at 0.909 ns, flow as in 1.1
     - +34 ps placed, +4 ps at global route; 54.5% utilization, 9.5% SLVT
     - +18 ps placed, +19 ps at global route; 54.6%, 3.5% SLVT
     -
     - the product stage closes at placement once synthesis aims at the shorter period
   * - B: A routed
     - +6.5 ps setup, +7.0 ps hold at FF; skew 119.5 ps
     - +20.5 ps, +7.3 ps; skew 24.4 ps
     -
     - three SRAM clocks hung on the root net, 110 ps early
   * - C: SRAM clock feed fixed, setup margins 20 / 15 / 10 ps
     - +12.7 ps, +6.7 ps; skew 21.1 ps
     - +14.1 ps, +5.1 ps; skew 23.1 ps
     - +57.4 ps, +14.1 ps; skew 49.3 ps
     - the release's settings

Setup is at SS in mode ``func`` and hold at FF, each level alone as its flow's final report
gives it. Run C is the layout that both grades sign off.

Run A. Synthesis sizes the logic against 90% of the period it is given, so at 0.909 ns it
rebuilt the product stage with faster partial-product selection and final adders, for 8%
more cells in the beam (19,043 to 20,603 synthesized). Placed, both partitions met 0.909 ns
with the 1.1 flow unchanged. Utilization at the floorplan rose from 52.1% to 54.1% (beam) and
from 52.4% to 54.3% (adaptation), against the 52% that sized the fixed outlines and the
floorplan rule's 56%.

Run B. The beam's tree came out with 117 ps of skew after the tree and 119.5 ps routed. Three
working-bank SRAMs of ``u_xform`` were fed from ``clknet_0_clk``:

::

   u_xform.u_bank_s0_b1.u_ram clock buffered from clknet_0_clk, leaf 1.7 um away
   slow   sram    13  min   254.4  mean   342.5  max   371.4 ps
   slow   flop  2572  min   360.2  mean   364.8  max   371.5 ps

At this period the tree builder put the clock gates on the root net, and the SRAM clock feed
took any net with a load that is not a tree buffer as a leaf. It now takes only nets that
drive flops, and the skew fell to 21.1 ps.

Run C. The repair margins rose from 10 / 5 / 2 ps (after the tree, at global route, on the
routes) to 20 / 15 / 10 ps, to keep room for crosstalk. The beam went from +6.5 to +12.7 ps
at a cost of 2.6 points of SLVT (9.5% to 12.1%). The top, synthesized and laid out from the
folded RTL rather than changed by an ECO, has +57.4 ps alone, where its squarer was the
class at -29.29 ps.

Flat timing
-----------

``make flat-timing`` on run C, both levels' netlists and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
     - Release 1.1 at 1.0 GHz
   * - setup, SS
     - +122.44 ps
     - +31.44 ps
     - +25.91 ps
   * - hold, SS / FF
     - +25.44 / +6.64 ps
     - +25.44 / +6.64 ps
     - +30.26 / +5.93 ps
   * - sample clock skew, SS / FF
     - 44.27 / 30.94 ps
     - the same
     - 38.9 / 41.8 ps
   * - insertion, SS / FF
     - 339.02 / 213.76 ps
     - the same
     - 382.5 / 249.2 ps

Failing paths before and after
------------------------------

The classes of the starting list, against the same endpoints timed flat on run C
(``flow/endpoint_classes.tcl`` and ``.py`` with ``LAYOUT=build/release/1g1``). Slack is at
0.909 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Start (1.1 layouts)
     - Run C
   * - beam product stage, operand and coefficient sides
     - -65.09 ps, 912 failing
     - +32.77 ps, none failing
   * - adaptation product stage
     - -62.55 ps, 180 failing
     - +31.44 ps, none failing
   * - top squarer
     - -29.29 ps, 8 failing
     - +57.37 ps
   * - product sums, twiddle look-up, butterfly
     - -7.23 to -3.61 ps, 24 failing
     - above +60 ps
   * - top register read, framer compare, energy accumulator
     - +0.71 to +8.75 ps
     - above +60 ps

Below +60 ps at 0.909 ns there are now 542 endpoints, all in the product stage of the two
engines (540) and the squarer (2); their paths have 15 to 21 levels with 2.9 to 12.2 ps of
wire, launch from SLVT flops in 41 of the worst 50, and capture in RVT scan flops.

Not done
--------

The means that the plan lists after SLVT and sizing were not needed and were not tried: no
restructuring of the squarer or the final adders by hand, no retiming, no useful skew.
Crosstalk is not computed by any timer here; the 10 ps margin is kept in the flat figures
above at both grades. Cell area grew by 5.9% in the beam (2,933.6 to 3,107.2 um2) and 7.7% in
the adaptation partition (3,666.6 to 3,947.6 um2), inside the fixed outlines: routed
utilization is 55.2% and 55.7%.
