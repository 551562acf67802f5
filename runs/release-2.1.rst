Release 2.1
===========

Release 2.1 is commit ``3187ebc``, tagged ``v2.1``: every SRAM clock gated to the cycles in
which its macro is accessed, and the partitions' cell area brought back to the utilization that
sized their outlines, on the outline, pins, pin order and port timing of release 2.0.1
(``recovery-2.1.rst``). Every run below started from a clean checkout of that commit with
``build/`` an empty link, on the machine's 15 cores, with the layout at 8 threads and ``make
-j2``.

What changed against release 2.0.1
----------------------------------

- ``rtl/fde_sram_*.sv``: each macro is clocked through its own clock gate, enabled by its
  chip enable, with ``scan_en`` on the test pin. ``rtl/fde_cmul.sv`` sums both products before
  its first register, and ``rtl/fde_adapt_taps.sv`` forms the step product in one cycle; no
  port-visible cycle moves.
- Synthesis aims at 96% of the period instead of 90%.
- The clock-tree stage puts each SRAM's gate in the place of the SRAM clock buffer, resized
  to ``ICGx8DC``, and the clock report lists every SRAM clock pin with its gate.
- Every configuration's drop analysis adds the specification's SRAM estimate to each macro
  (``power.macro_mw``).
- New checks: ``make sram-gates`` in ``make signoff``; the release's margins in ``make
  flat-timing``; the SRAM clocks in ``make xreset``; ``make sim-xread`` and the gate faults in
  CI.
- The locked testbench is unchanged; ``signoff lock`` passes in the working checkout.

``make signoff``
----------------

One ``make -j2 signoff`` took 2,984 s (50 minutes) and exited 0. The final DEF of every level is
byte for byte that of the working build from which ``runs/signoff.csv`` was recorded.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - feed sites of both partitions against the routed top
     - pass
   * - ``signoff run signoff/fde_beam.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 41.52 mW, IR 0.469%
   * - ``signoff run signoff/fde_adapt.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 27.97 mW, IR 0.226%
   * - ``signoff run signoff/fde_top.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; power 202.79 mW, IR 0.659%
   * - ``signoff run signoff/fde_beam_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 45.47 mW, IR 0.514%
   * - ``signoff run signoff/fde_adapt_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 30.57 mW, IR 0.246%
   * - ``signoff run signoff/fde_top_1g1.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; power 222.02 mW, IR 0.724%
   * - ``make flat-timing``
     - 15 passed at each grade: setup +124.50 ps at 1.0 GHz and +33.50 ps at 1.1 GHz (func
       SS, margin 10 ps), hold +21.91 ps SS and +7.15 ps FF (margin 5 ps); skew 39.09 / 29.53
       ps, insertion 341.46 / 216.32 ps (SS / FF)
   * - ``make level-limits``
     - 0 failed at each grade: SLVT 16.1 / 10.0 / 1.1%, hold buffers 1.44 / 1.80 / 3.14%; IR
       1.124% of 2.5% on the worse rail at 1.0 GHz and 1.233% at 1.1 GHz
   * - ``make sram-gates``
     - 13, 14 and 2 SRAMs each clocked through its own gate, at most 2.7, 3.2 and 1.4 um from
       the pin
   * - ``make scan-shift``
     - 44 chains of 44 in 736 shift cycles
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes; 68 of 68 SRAM clocks known after the release of ``rst_n``
   * - ``make check-floorplan``
     - 12 / 12 / 15 rules pass on the placed levels (utilization 51.8% and 52.2% placed; 51.4%
       and 51.8% on the floorplan databases)
   * - ``make handoff-check``, ``make handoff-readback``
     - at each grade: LEF and Liberty match the DEF and netlist, 12 copies equal to the
       build's; read-back worst setup 768.6 / 852.7 / 895.8 ps at 1.0 GHz and 677.6 / 761.7 /
       804.8 ps at 1.1 GHz, hold 60.3 / 39.1 / 28.9 ps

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
     - 41.52
     - 27.62
     - 45.47
     - 30.18
     - 0.469 / 0.514
   * - ``fde_adapt``
     - 27.97
     - 12.58
     - 30.57
     - 13.63
     - 0.226 / 0.246
   * - ``fde_top`` (block)
     - 202.79
     - 128.79
     - 222.02
     - 140.62
     - 0.659 / 0.724

The block's Liberty power is 47.6% below release 2.0.1 at 1.0 GHz (245.76 mW) and 47.8% below
at 1.1 GHz (269.16 mW), against targets of 172.0 and 188.4 mW. In the same checkout ``make
sim`` passed all fourteen runs.

``signoff run --release``
-------------------------

In the same build, each configuration with its own ``--out`` (``build/release-CONFIG``), up to
four side by side. In the clean checkout the ``lock`` check has no locked copies beside it and
is not applicable.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``fde_beam``
     - SIGNOFF PASS, 27 checks passed, 1,058 s
   * - ``fde_adapt``
     - SIGNOFF PASS, 27 checks passed, 1,071 s
   * - ``fde_top``
     - SIGNOFF PASS, 30 checks passed, 1,499 s; ``record`` within its bounds, power 202.79 mW as recorded
   * - ``fde_beam_1g1``
     - SIGNOFF PASS, 27 checks passed, 984 s
   * - ``fde_adapt_1g1``
     - SIGNOFF PASS, 27 checks passed, 1,005 s
   * - ``fde_top_1g1``
     - SIGNOFF PASS, 30 checks passed, 1,481 s; ``record`` within its bounds, power 222.02 mW as recorded

CI
--

``.ci/run`` in a clean checkout of ``3187ebc`` with an empty ``HOME``: 999 s, 7 of 7 parts
(sign-off's lock, design, bench, coverage and mutants checks of the top 321 s; the crossing test
with the testbench's ratio runs and faults 230 s; the SRAM clock gates on the RTL 63 s; layout
through detailed placement 90 s; equivalence 16 s; early runs of all six configurations 249 s;
floorplan rules 30 s). At ``afe3efe`` the same run had failed two parts: the crossing test's
file list lacked the clock gate, and two floorplan faults no longer damaged what they meant to
(``3187ebc`` fixes both, and no layout script or RTL changed between the two commits).

Hand-off
--------

Each partition's LEF and the top's hand-off LEF are byte for byte those of release 2.0.1, so
the footprints and pin shapes are unchanged. The partitions' Liberty views carry their new
clock-pin insertion delays; they carry timing only, so the power above is handed over in the
integration notes (Changes in release 2.1).

Faults
------

Run on the working build, whose final DEFs equal this build's:

.. list-table::
   :header-rows: 1

   * - Target
     - Faults caught
   * - ``make sram-gates-fault``
     - 3 of 3: a gate moved 37.6 um from its pin, a bypassed gate, a test pin off ``scan_en``
   * - ``make flat-timing-fault``
     - 4 of 4: missing SPEF, empty SPEF, a skew limit of 1 ps and a hold
       margin of 50 ps
   * - ``make level-limits-fault``
     - 5 of 5 at 1.0 GHz
   * - ``make scan-shift-faults``
     - 2 of 2
   * - ``make handoff-check-fault``
     - 3 of 3
   * - ``make sim-gate-fault``, ``make sim-xread-fault``, ``make xreset-faults`` (in CI)
     - 1 of 1, 1 of 1, 3 of 3
   * - ``make check-floorplan-faults`` (in CI)
     - 20 of 20
   * - ``make crossing-faults``, ``make sim-ratio-faults`` (in CI)
     - 6 of 6, 7 of 7

Not run for this release: the feed-site faults, whose scripts are unchanged since release 2.0.
