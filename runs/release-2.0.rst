Release 2.0
===========

Release 2.0 is commit ``deae0d6``, tagged ``v2.0``: the 1.1 GHz speed grade beside the
1.0 GHz one, on one set of layouts of every level built from release 1.1's RTL. Every run
below started from a clean checkout of that commit with ``build/`` an empty link, on the
machine's 15 cores, with the layout at 8 threads and ``make -j2``.

``make signoff``
----------------

One ``make -j2 signoff`` took 3,381 s (56 minutes) and exited 0. The final DEFs of all three
levels are byte for byte those of the working build whose sign-off figures ``signoff.csv``
records, and every configuration's ``record`` check passes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - feed sites of both partitions against the routed top
     - pass
   * - ``signoff run signoff/fde_beam.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
   * - ``signoff run signoff/fde_adapt.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
   * - ``signoff run signoff/fde_top.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; ``frozen`` (ports, pins, pin order,
       outline against release 1.1's top) passes, as do ``levels`` and ``goals``
   * - ``signoff run signoff/fde_beam_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
   * - ``signoff run signoff/fde_adapt_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
   * - ``signoff run signoff/fde_top_1g1.toml``
     - SIGNOFF OPEN, 28 checks passed, 4 not applicable, ``power`` and ``ir`` open as
       ``tb/pending`` lists them; ``frozen``, ``slack`` (setup +64.1 ps alone), ``levels`` and
       ``goals`` pass
   * - ``make flat-timing``
     - 10 passed at each grade: setup +122.44 ps at 1.0 GHz and +31.44 ps at 1.1 GHz (func
       SS), hold +25.44 ps SS and +6.64 ps FF, skew 44.27 / 30.94 ps, insertion 339.02 /
       213.76 ps; reported without a limit: TT setup +295.63 / +204.63 ps, TT hold +17.36 ps,
       fabric clock skew 1.73 / 2.13 ps and insertion 74.71 / 43.66 ps over 135 flops
   * - ``make level-limits``
     - 0 failed at each grade: SLVT 12.1 / 7.1 / 1.5%, hold buffers 1.02 / 1.48 / 1.99%; IR
       1.022% of 2.5% on the worse rail at 1.0 GHz (top 0.538%) and at most 1.122% at 1.1 GHz
       (partitions measured, the top bounded at 0.591%)
   * - ``make scan-shift``
     - 44 chains of 44 in 736 shift cycles, 16,151 flops, longest 672
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes: the RTL, and all netlists from unknown, all-ones and random state
   * - ``make check-floorplan``
     - 12 / 12 / 15 rules pass on the placed levels
   * - ``make handoff-check``, ``make handoff-readback``
     - at each grade: LEF of the top 334.8 x 209.52 um with 481 pins as in the DEF, Liberty at
       three corners with 479 pins as in the netlist, 12 copies equal to the build's;
       read-back worst setup 752.4 / 836.0 / 881.6 ps at 1.0 GHz and 661.4 / 745.0 / 790.6 ps
       at 1.1 GHz, hold 57.3 / 40.0 / 28.6 ps at slow / typical / fast

``signoff run --release``
-------------------------

In the same build, each configuration with its own ``--out`` (``build/release-CONFIG``), up to
three side by side. In the clean checkout the ``lock`` check has no locked copies beside it and
is not applicable; in the project's working checkout ``signoff lock`` passes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``fde_beam``
     - SIGNOFF PASS, 27 checks passed, 1,026 s
   * - ``fde_adapt``
     - SIGNOFF PASS, 27 checks passed, 1,044 s
   * - ``fde_top``
     - SIGNOFF PASS, 30 checks passed, 1,948 s; ``record`` within its bounds, power 245.76 mW
   * - ``fde_beam_1g1``
     - SIGNOFF PASS, 27 checks passed, 1,080 s
   * - ``fde_adapt_1g1``
     - SIGNOFF PASS, 27 checks passed, 1,040 s
   * - ``fde_top_1g1``
     - SIGNOFF FAIL, 28 checks passed, 1,904 s: ``power`` (``period/hclk``) and ``ir``, the two
       items that ``tb/pending`` lists, since a release run allows no open item

Hand-off
--------

The release's views are the ones ``make signoff`` built for ``handoff-check``. A second clean
checkout of ``11b9646`` ran ``make -j2 handoff`` alone in 213 s; its manifest lists 40 files and
names ``11b9646``, clean (``deae0d6`` changes only the top's sign-off configuration). Every file equals the first build's but the top's GDS, whose cells
and shapes are the same (``checks/gds_same.py``: 282 cells, 705,872 shapes) and whose bytes
differ in the date fields.

Against release 1.1's clean hand-off (``4fe3182``):

- The top's LEF is byte for byte the same.
- The two grades' Liberty files are equal at every corner; they differ from release 1.1's arc
  by arc as ``release-2.0-liberty.txt`` lists. At SS ``lpbk_sel`` comes up to 242 ps earlier
  and the streams' slowest output transition 179 ps faster, ``ahb_hreadyout`` comes up to
  112 ps later (642 ps at most, of the 1,100 ps that the 0.9 ns budget leaves in 2 ns),
  ``ahb_hsize`` needs up to 90 ps more setup (430 ps) and ``ahb_haddr`` up to 125 ps less, and
  the model's minimum period of ``clk`` is 851.6 ps (938.3 ps in 1.1).
- The SDC of each grade differs from the other only in the ``clk`` period and the bounds of
  one sample period (1,000 or 909 ps).

Faults
------

The project's checks were shown failing on their faults on the same layouts (the working
build, whose final DEFs equal the clean run's), outside CI since they need routed layouts:

.. list-table::
   :header-rows: 1

   * - Target
     - Faults caught
   * - ``make flat-timing-fault``
     - 3 of 3 at 1.1 GHz: a missing SPEF, a SPEF with one net, a skew limit of 1 ps
   * - ``make level-limits-fault``
     - 6 of 6 at 1.0 GHz, with a new one: the top's drop bounded from five times its currents
   * - ``make scan-shift-faults``
     - 2 of 2: two flops swapped in a chain list, one scan input rewired
   * - ``make handoff-check-fault``
     - 3 of 3 at 1.1 GHz: a moved pin, a flipped pin direction, a missing Liberty
   * - ``make feed-sites-check-fault``
     - 1 of 1: a moved feed site
   * - ``make xreset-faults``
     - 2 of 2
   * - ``make crossing-faults`` (also in CI)
     - 6 of 6

First release run
-----------------

The first clean run was made at ``11b9646``. Its ``make -j2 signoff`` took 3,657 s, exited 0 and
gave the same verdicts as above, on the same final DEFs. Its ``--release`` runs passed on
``fde_beam`` (909 s), ``fde_adapt`` (1,059 s), ``fde_beam_1g1`` (1,090 s) and ``fde_adapt_1g1``
(1,055 s), but ``fde_top`` failed ``record`` (29 checks passed, 1,470 s):

::

   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 263.63, recorded as 245.76 (within 4.92)

The 1.0 GHz top's configuration gave its partitions no report path, so sign-off chose their run
under ``build/signoff`` itself. In ``make signoff`` the 1.1 GHz partition runs came later and it
took the 1.0 GHz ones; in the ``--release`` run it counted each beam at its 1.1 GHz power
(51.35 mW for 46.89 mW, 17.87 mW in all). ``deae0d6`` names each grade's own partition runs in
both top configurations, and the whole release run was made again.

Open
----

``fde_top_1g1`` stays open on ``power`` and ``ir``: the locked testbench runs ``hclk`` at twice
the ``clk`` period, so no workload run has ``clk`` at 0.909 ns and ``hclk`` at 2.0 ns, as the
top's power check asks. The partitions have no ``hclk`` and pass both checks at 1.1 GHz. The
total read on the run with ``hclk`` at 1.818 ns is 269.2 mW at TT, and ``make level-limits``
bounds the top's drop by 1000/909 times its 1.0 GHz drop.
