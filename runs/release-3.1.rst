Release 3.1
===========

Release 3.1 is commit ``50af1d8``, tagged ``v3.1``: the portrait derivative at 1.0 GHz and at
1.1 GHz from one set of layouts, a drop-in for release 3.0. Every run below started from a
clean checkout of that commit with ``build/`` an empty link, on the machine's 15 cores, with
the layout at 8 threads and ``make -j2``.

What changed against release 3.0
--------------------------------

- Lock: the three 1.1 GHz limits (``clk`` at 0.909 ns in ``func``, every other limit as at
  1.0 GHz) and the three configurations ``signoff/LEVEL_portrait_1g1.toml``. The 1.1 GHz top
  reads the partitions' 1.1 GHz runs and the 1.1 GHz SRAM estimates. Both tops hold ports,
  pins, pin order and outline to ``signoff/fde_top-3.0.def``, written by
  ``flow/outline_def.py`` from release 3.0's routed top (sha256 ``349b27b1...``).
- Drop: each partition's abstract draws its supply pins at the feed sites
  (``flow/abstract_supply.py``, ``ir-cause-3.1.rst``); the top's grid, supply pins and feed
  sites are as released, and ``make supply-pins`` holds the top's supply pins to release
  3.0's abstract.
- Scan: the chains of every level are stitched toward the scan pins on the east edge, on the
  timing-driven placement (``flow/scan_stitch.tcl``), with the floorplan rule ``scan_order``.
- Every level is laid out again; the partitions from release 3.0's netlists, the top
  synthesized again because its synthesis reads the partitions' new timing views.
- ``make signoff`` signs off both grades and runs the hand-off checks once a grade; the SRAM
  gate check follows ``scan_en`` through pairs of inverters.

Each grade's sources
--------------------

.. list-table::
   :header-rows: 1

   * - Input
     - 1.0 GHz
     - 1.1 GHz
   * - limits
     - ``signoff/LEVEL_portrait.limits.toml``
     - ``signoff/LEVEL_portrait_1g1.limits.toml``
   * - constraints
     - ``constraints/grade_1g0.sdc`` and the level's
     - ``constraints/grade_1g1.sdc`` and the level's
   * - workload for power
     - ``+period_ns=1.0 +hclk_period_ns=2.0``
     - ``+period_ns=0.909 +hclk_period_ns=2.0``
   * - SRAM estimates added to the drop analysis (128x64, 256x34, 256x128, 256x64 / 64x28)
     - 1.5 / 0.8 mW
     - 1.65 / 0.88 mW
   * - partition runs that the top reads (power, verdict)
     - ``build/signoff/fde_beam_portrait``, ``fde_adapt_portrait``
     - ``build/signoff/fde_beam_portrait_1g1``, ``fde_adapt_portrait_1g1``
   * - layouts and partition views
     - the same: ``build/LEVEL/final.*`` and ``build/views`` (written at 0.909 ns)
     - the same
   * - hand-off
     - ``build/handoff/portrait/``
     - ``build/handoff/portrait-1g1/``

``make signoff``
----------------

One ``make -j2 signoff`` took 2,982 s (50 minutes) and exited 0. Every level's final DEF is
byte for byte that of the working build from which ``runs/signoff.csv`` was recorded and the
pictures were drawn. The four partition runs went side by side at 4 threads each, then the two
tops one after the other at 8.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - every level from RTL to GDS and the partitions' views
     - built from the empty folder
   * - feed sites of both partitions against the routed top
     - pass: 700 sites a net in the beam, 1,014 in the adaptation partition, as committed
   * - ``signoff run signoff/fde_beam_portrait.toml`` and ``_1g1``
     - SIGNOFF PASS at both grades, 27 checks passed, 7 not applicable (``lock`` in a clean
       clone, which has no lock folder beside it); power 41.50 / 45.45 mW, IR 0.447% /
       0.489%; setup +13.1 ps, hold +6.5 ps at both
   * - ``signoff run signoff/fde_adapt_portrait.toml`` and ``_1g1``
     - SIGNOFF PASS at both grades, 27 passed, 7 not applicable; power 28.17 / 30.79 mW, IR
       0.236% / 0.257%; setup +12.4 ps, hold +5.9 ps at both
   * - ``signoff run signoff/fde_top_portrait.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; ``frozen`` 4 of 4 against release
       3.0's top; ``levels`` reads the 1.0 GHz partition runs; power 203.10 mW, IR 0.593%; the
       top alone +164.4 ps setup and +13.8 ps hold
   * - ``signoff run signoff/fde_top_portrait_1g1.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; ``frozen`` 4 of 4; ``levels`` reads
       the 1.1 GHz partition runs; power 222.37 mW, IR 0.651%; the top alone +73.4 ps setup and
       +13.8 ps hold
   * - ``make flat-timing``
     - 15 passed at each grade: setup +115.52 ps (1.0 GHz) and +24.52 ps (1.1 GHz), func SS,
       margin 10 ps; hold +20.44 ps SS and +7.83 ps FF (margin 5 ps); skew 53.94 / 31.99 ps,
       insertion 358.64 / 220.77 ps (SS / FF)
   * - ``make level-limits``
     - 0 failed at each grade: SLVT 10.9 / 11.1 / 3.1%, hold buffers 1.67 / 2.38 / 2.92% (beam
       / adapt / top); IR in all 1.030% (1.0 GHz) and 1.130% (1.1 GHz) on VSS, the worse rail
   * - ``make sram-gates``
     - 13, 14 and 2 SRAMs each clocked through its own gate, at most 2.7, 2.8 and 2.6 um from
       the pin
   * - ``make spares``
     - every rule passes on the placed and final database of each level: 16, 19 and 32
       islands
   * - ``make scan-shift``
     - 44 chains of 44 in 736 shift cycles; ``u_regs.relock_stop`` on the chain of
       ``scan_in[42]``
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes on the RTL and on the netlists from unknown, all-ones and random
       flops
   * - ``make check-floorplan``
     - 14, 14 and 19 rules pass on the placed levels, ``scan_order`` among them; 51.85% beam
       and 51.77% adaptation on the floorplan with the planned spares
   * - ``make power-views`` at each grade
     - 129.10 mW against the block's 129.10 mW (-0.00%); 141.11 mW against 140.97 mW (+0.10%)
   * - ``make handoff-check``, ``make handoff-readback`` at each grade
     - LEF and Liberty match the DEF and netlist at every level, each partition's supply pins
       site by site; every view opens with the product and grade; read-back worst setup
       777.0 / 853.5 / 897.6 ps (1.0 GHz) and 686.0 / 762.5 / 806.6 ps (1.1 GHz), hold 63.1 /
       39.5 / 28.0 ps (slow / typical / fast); the model's 38 tests pass from each copy
   * - ``make supply-pins`` at each grade
     - 5,418 supply pin shapes of the top's LEF as in release 3.0's
   * - fault runs of the feed sites, flat timing, level limits, SRAM gates, spare islands,
       scan shift, power views, hand-off and supply pins
     - each fault caught (1, 4, 5, 4, 6, 2, 2, 7 and 1 faults)

Power and drop at TT on the workload (``hclk`` at 2.0 ns). Sign-off's figure holds the
specification's SRAM estimates that its drop analysis adds; the Liberty figure is sign-off's
figure less those additions. The top's figures are the whole block's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, 1.0 / 1.1 GHz (mW)
     - Liberty, 1.0 / 1.1 GHz (mW)
     - IR, worse rail, 1.0 / 1.1 GHz (%)
   * - ``fde_beam``
     - 41.50 / 45.45
     - 27.60 / 30.16
     - 0.447 / 0.489 (limit 0.75)
   * - ``fde_adapt``
     - 28.17 / 30.79
     - 12.77 / 13.85
     - 0.236 / 0.257 (limit 0.75)
   * - ``fde_top`` (the block)
     - 203.10 / 222.37
     - 129.10 / 140.97 (limits 172.0 / 188.4)
     - 0.593 / 0.651 (limit 1.75); 1.030 / 1.130 with the beam's (limit 2.5)

Scan wire
---------

Measured by ``runs/scan_wirelength.tcl`` on each level's final database: the path is the
Manhattan length from a chain's scan input pin through its flops in order to its scan output
pin, the routed length that of the whole nets feeding its flops' scan inputs and its output
port (which also carry the flops' functional loads). Before: release 3.0's clean build of
``7ff90ca``.

.. list-table::
   :header-rows: 1

   * - Level
     - Path before (um)
     - Path after (um)
     - Routed nets before (um)
     - Routed nets after (um)
   * - beam
     - 8,370
     - 5,495
     - 24,743
     - 18,798
   * - adaptation
     - 11,401
     - 6,440
     - 31,121
     - 26,372
   * - top
     - 10,261
     - 6,032
     - 14,007
     - 10,441

``signoff run --release``
-------------------------

After ``make signoff`` had written its reports, ``signoff run --release`` ran on each of the
six configurations with its own ``--out`` folder, the partitions two at a time at 3 threads
and the tops side by side at 4:

.. code-block:: text

   SIGNOFF PASS fde_beam_portrait: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_adapt_portrait: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_top_portrait: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS fde_beam_portrait_1g1: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_adapt_portrait_1g1: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_top_portrait_1g1: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clean clone, which has no lock folder beside it; in the
working checkout ``signoff lock`` passes (0 of 125 locked files missing or changed).

CI
--

``.ci/run`` in a clean checkout of ``50af1d8`` with ``HOME`` unset passed 7 of 7 parts in
1,206 s, after the release's sign-off runs: ``ci-signoff`` (lock, design, bench, coverage and
mutants of ``fde_top_portrait``; lock and design of ``fde_top_portrait_1g1``) 351 s,
``ci-crossing`` 395 s, ``ci-gating`` 92 s, ``ci-layout`` 75 s, ``ci-equiv`` 15 s,
``ci-early`` (six configurations) 237 s and ``ci-floorplan`` (33 floorplan faults) 41 s. A
run at ``9b4e52b``, the same code before the records, had passed in 1,162 s.

What was not run
----------------

No landscape release and not release 3.0 was rebuilt. The 1.1 GHz top's bench, coverage and
mutants ran in its sign-off runs, not in CI. The fault runs of the crossing, the reset run
and the floorplan rules ran in CI, not in ``make signoff``. ``make sram-duty`` was not run:
it measures the RTL's SRAM duty on the workload, and the RTL is that of release 3.0
(``sram-duty-1g0.txt`` and ``sram-duty-1g1.txt`` are release 2.1's measurements). The open items are listed in
the README.
