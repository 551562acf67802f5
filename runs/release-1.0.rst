Release 1.0
===========

Release 1.0 is commit ``b5d373f``, tagged ``v1.0``. Every run below started from a clean
checkout of that tag with ``build/`` an empty link, on the machine's 15 cores, with the
layout at 8 threads and ``make -j2``.

``make signoff``
----------------

One ``make -j2 signoff`` built every level from RTL to GDS and the partitions' views, checked
the feed sites, ran ``signoff run`` on each level and then the project's own checks. It
took 1,969 s (33 minutes) and exited 0. The three final DEFs are byte for byte those of the
build that ``runs/closure.rst`` records, and so are the flat timing figures.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - feed sites of both partitions against the routed top
     - pass
   * - ``signoff run signoff/fde_beam.toml``
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/fde_adapt.toml``
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/fde_top.toml``
     - SIGNOFF OPEN: 29 checks pass, ``goals`` open on ``outline_aspect``
   * - ``make flat-timing``
     - 10 passed: setup +25.9 ps (func SS), +649.8 ps (shift SS); hold +30.3 ps SS,
       +5.4 ps FF; skew 35.2 / 30.5 ps; insertion 377.6 / 237.4 ps
   * - ``make level-limits``
     - 0 failed: SLVT 5.6 / 6.1 / 1.6%, hold buffers 1.26 / 1.53 / 5.01%, IR 0.909% of
       2.5% on the worse rail
   * - ``make scan-shift``
     - 44 chains of 44, 15,928 flops, longest 597
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes (RTL; partitions' netlists in the RTL top; all netlists from
       unknown, all-ones and random state)
   * - ``make check-floorplan``
     - 12 / 12 / 15 rules pass
   * - ``make handoff-check``
     - LEF of ``fde_top`` 334.8 x 209.52 um, 481 pins as in the DEF; Liberty at three
       corners, 479 pins as in the netlist; 12 copies equal to the build's
   * - ``make handoff-readback``
     - 12 paths at each corner; worst setup 738.7 / 826.2 / 880.0 ps and hold 62.7 / 40.0 /
       27.7 ps at slow / typical / fast, ideal clocks and zero external delays

``signoff run --release``
-------------------------

In the same build, one level at a time with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - ``fde_beam``
     - SIGNOFF PASS, 28 checks
   * - ``fde_adapt``
     - SIGNOFF PASS, 28 checks
   * - ``fde_top``
     - SIGNOFF FAIL: 29 checks pass; ``goals`` fails, since the release bars allow no open
       item and ``outline_aspect`` stands in ``signoff/pending``

``make handoff``
----------------

A second clean checkout of ``v1.0`` ran ``make -j2 handoff`` alone, which built every level
and then the views, in 271 s; its manifest names ``b5d373f``. Every view is byte for byte the
one that ``make signoff`` wrote in the first checkout except the GDS, which differs in 1,566
bytes, as many as the date fields of its cell records hold. The two GDS files were not
compared shape by shape.

CI
--

``.ci/run`` on a clean checkout of ``v1.0`` with an empty ``HOME``, coverage and mutants
included, took 781 s (13 minutes) and passed all five parts:

.. code-block:: text

    PASS ci-signoff in 455 s
    PASS ci-layout in 110 s
    PASS ci-equiv in 11 s
    PASS ci-early in 202 s
    PASS ci-floorplan in 3 s

CI ran the floorplan rules but not their fault suite. ``make check-floorplan-faults`` ran
outside CI on the release build and showed all 20 faults, the outline and both channel
faults among them. From ``390c67d`` on, CI runs that suite too: on a clean checkout
``.ci/run`` then took 753 s (12.5 minutes), with ``ci-floorplan`` at 39 s and 20 faults of 20
shown.
