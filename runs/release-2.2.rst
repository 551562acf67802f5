Release 2.2
===========

Release 2.2 is commit ``28532cb``, tagged ``v2.2``: spare islands in the base layers of every
level and a revision field drawn from eight kept tie cells, on the function, outline, pins, pin
order and port timing of release 2.1 at both grades (``eco-readiness-2.2.rst``). Every run
below started from a clean checkout of that commit with ``build/`` an empty link, on the
machine's 15 cores, with the layout at 8 threads and ``make -j2``.

What changed against release 2.1
--------------------------------

- ``rtl/fde_ahb.sv`` takes ``ID``'s revision byte from ``rtl/fde_revision.sv``, eight kept tie
  cells; ``model/cells/`` holds the two cells' models for the project's simulations. The
  partitions' RTL is unchanged.
- The global placement stage adds the spare islands that each level's settings give
  (``flow/spares.tcl``), the floorplan keeps the revision ties, and the final stage lists the
  islands and the revision nets.
- The partitions' views are handed over at each grade, with a power-bearing typical view
  (``flow/power_views.py``).
- New checks in ``make signoff``: ``make spares`` and ``make power-views``; the floorplan rule
  counts the planned spares on the floorplan database. The scan shift and the floorplan
  rule name the spare flops as their one exception, flat timing no longer counts the spares'
  open outputs as unannotated drivers, and the SRAM gate check follows ``scan_en`` through
  delay cells.
- The metal-only ECO stage (``flow/eco_metal.tcl``) and its trial (``eco/trial-2.2``,
  ``eco-trial-2.2.rst``), outside ``make signoff``.
- The locked testbench is unchanged; ``signoff lock`` passes in the working checkout.

``make signoff``
----------------

One ``make -j2 signoff`` took 3,949 s (66 minutes, with the first five ``--release`` runs
beside it for most of that time) and exited 0. The final DEF of every level is byte for byte
that of the working build from which ``runs/signoff.csv`` was recorded and the ECO trial
started.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - feed sites of both partitions against the routed top
     - pass
   * - ``signoff run signoff/fde_beam.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 41.48 mW, IR 0.469%
   * - ``signoff run signoff/fde_adapt.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 28.01 mW, IR 0.226%
   * - ``signoff run signoff/fde_top.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; power 202.71 mW, IR 0.540%
   * - ``signoff run signoff/fde_beam_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 45.42 mW, IR 0.514%
   * - ``signoff run signoff/fde_adapt_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 30.61 mW, IR 0.246%
   * - ``signoff run signoff/fde_top_1g1.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; power 221.94 mW, IR 0.592%
   * - ``make flat-timing``
     - 15 passed at each grade: setup +122.33 ps at 1.0 GHz and +31.33 ps at 1.1 GHz (func
       SS, margin 10 ps), hold +19.01 ps SS and +6.78 ps FF (margin 5 ps); skew 54.83 / 47.05
       ps, insertion 367.62 / 235.73 ps (SS / FF)
   * - ``make level-limits``
     - 0 failed at each grade: SLVT 10.2 / 11.6 / 2.5%, hold buffers 1.49 / 1.80 / 2.90%; IR
       1.004% of 2.5% on the worse rail at 1.0 GHz and 1.101% at 1.1 GHz
   * - ``make sram-gates``
     - 13, 14 and 2 SRAMs each clocked through its own gate, at most 2.9, 2.9 and 1.1 um from
       the pin
   * - ``make spares``
     - 14, 16 and 28 islands, every rule passing on the placed and final database of each level
   * - ``make scan-shift``
     - 44 chains of 44 in 736 shift cycles
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes; 68 of 68 SRAM clocks known after the release of ``rst_n``
   * - ``make check-floorplan``
     - every rule passes on the placed levels; utilization 51.71% beam and 52.09% adaptation on
       the floorplan with the planned spares, 52.18% and 52.48% placed
   * - ``make power-views``
     - 128.71 mW against the block's 128.71 mW at 1.0 GHz, 140.68 mW against 140.54 mW
       (+0.10%) at 1.1 GHz
   * - ``make handoff-check``, ``make handoff-readback``
     - at each grade: LEF and Liberty match the DEF and netlist, 14 copies equal to the
       build's; read-back worst setup 767.6 / 852.1 / 902.4 ps at 1.0 GHz and 676.6 / 761.1 /
       811.4 ps at 1.1 GHz, hold 57.0 / 39.2 / 28.5 ps

Power at TT on the workload (``clk`` at the grade's period, ``hclk`` at 2.0 ns). Sign-off's
figure holds the specification's SRAM estimates that its drop analysis adds; the Liberty
figure is the sum of every instance, which is sign-off's figure less those additions. The
top's figures are the whole block's, each partition counted with its own run at the same
grade.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off 1.0 GHz (mW)
     - Liberty 1.0 GHz (mW)
     - Sign-off 1.1 GHz (mW)
     - Liberty 1.1 GHz (mW)
     - IR 1.0 / 1.1 GHz (%)
   * - ``fde_beam``
     - 41.48
     - 27.58
     - 45.42
     - 30.13
     - 0.469 / 0.514
   * - ``fde_adapt``
     - 28.01
     - 12.61
     - 30.61
     - 13.67
     - 0.226 / 0.246
   * - ``fde_top`` (block)
     - 202.71
     - 128.71
     - 221.94
     - 140.54
     - 0.540 / 0.592

The block's Liberty power is 0.06% below release 2.1's at both grades (128.79 and 140.62 mW),
against targets of 172.0 and 188.4 mW. With the power-bearing partition views the top's
analysis gives 128.71 and 140.68 mW. In the working checkout ``make sim`` passed all fourteen
runs on the release's RTL.

``signoff run --release``
-------------------------

In the same build, each configuration with its own ``--out`` (``build/release-CONFIG``), up to
four side by side, the first four while ``make signoff`` still ran. In the clean checkout the
``lock`` check has no locked copies beside it and is not applicable.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``fde_beam``
     - SIGNOFF PASS, 27 checks passed, 767 s; power 41.476 mW, recorded as 41.475
   * - ``fde_adapt``
     - SIGNOFF PASS, 27 checks passed, 762 s; power 28.011 mW as recorded
   * - ``fde_top``
     - SIGNOFF PASS, 30 checks passed, 1,531 s; power 202.71 mW as recorded
   * - ``fde_beam_1g1``
     - SIGNOFF PASS, 27 checks passed, 783 s; power 45.424 mW as recorded
   * - ``fde_adapt_1g1``
     - SIGNOFF PASS, 27 checks passed, 761 s; power 30.614 mW as recorded
   * - ``fde_top_1g1``
     - SIGNOFF PASS, 30 checks passed, 1,075 s; power 221.94 mW as recorded

The first ``--release`` run of ``fde_top_1g1`` (1,493 s) started while ``make signoff`` was
running ``fde_adapt_1g1`` into ``build/signoff/fde_adapt_1g1``, which a run empties first, so
it found no partition report and failed ``levels``, ``power``, ``ir`` and ``record`` (26
checks passed). It was run again once ``make signoff`` had written every sign-off run, and
passed as above. Nothing in the build changed between the two.

CI
--

``.ci/run`` in a clean checkout of ``402796e`` with an empty ``HOME``, whose code is that of
``28532cb`` (the commits between change records and documents only): 1,018 s, 7 of 7 parts
(sign-off's lock, design, bench, coverage and mutants checks of the top 342 s; the crossing
test with the testbench's ratio runs and faults 241 s; the SRAM clock gates on the RTL 63 s;
layout through detailed placement 81 s; equivalence 16 s; early runs of all six
configurations 247 s; floorplan, scan and spare rules with their faults 28 s). An earlier run
at ``c7b4742`` had passed in 1,004 s.

Hand-off
--------

Each partition's LEF and the top's hand-off LEF are byte for byte those of release 2.1 (and so
of 2.0.1): footprints, pin shapes and obstructions are unchanged. The partitions' timing views
carry new clock-pin insertion delays. The hand-off gains ``partitions/GRADE/`` with each
partition's LEF, its timing views and its power-bearing typical view at each grade.

Faults
------

Run on the working build, whose layouts equal this build's:

.. list-table::
   :header-rows: 1

   * - Target
     - Faults caught
   * - ``make spares-fault``
     - 4 of 4: an island missing its XOR2, an island in a halo, a spare flop clocked from its
       tie net, a spare flop on a chain
   * - ``make power-views-fault``
     - 2 of 2: a beam view with its energy per cycle halved (-40.4%), a missing activity file
   * - ``make sram-gates-fault``
     - 3 of 3: a gate moved 37.3 um from its pin, a bypassed gate, a test pin off ``scan_en``
   * - ``make flat-timing-fault``
     - 4 of 4: missing SPEF, a SPEF of one net, a skew limit of 1 ps and a hold margin of
       50 ps
   * - ``make level-limits-fault``
     - 5 of 5 at 1.0 GHz
   * - ``make scan-shift-faults``
     - 2 of 2
   * - ``make handoff-check-fault``
     - 3 of 3
   * - ``make check-floorplan-faults`` (in CI)
     - 21 of 21, the new one the spare budget at the floorplan (52.18% over 52.1%)
   * - ``make sim-gate-fault``, ``make sim-xread-fault``, ``make xreset-faults``,
       ``make crossing-faults``, ``make sim-ratio-faults`` (in CI)
     - all caught in the CI run above

Not run for this release: the feed-site faults, whose scripts are unchanged since release 2.0.
