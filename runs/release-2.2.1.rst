Release 2.2.1
=============

Release 2.2.1 is commit ``c0d2737``, tagged ``v2.2.1``: a loop-back relock stops adaptation,
behind ``CTRL[4]`` ``RELOCK_STOP``, as a metal-only ECO of release 2.2's routed top
(``eco-2.2.1.rst``). Every run below started from a clean checkout of that commit with
``build/`` an empty link, on the machine's 15 cores, with the layout at 8 threads and ``make
-j2``.

What changed against release 2.2
--------------------------------

- ``rtl/``, ``tb/``, ``model/``, ``flow/``, ``constraints/`` and ``signoff/`` are release
  2.2's, so make rebuilds release 2.2's layouts. The change is ``eco/release-2.2.1``: the RTL,
  model and bench patches that make applies to a copy (with the vectors that the patched model
  writes), the edit file on the routed top, the two sign-off configurations of the ECO top,
  the base digests and the lists that the ECO's checks compare with.
- ``make signoff`` checks the rebuilt layouts against release 2.2's digests, applies the ECO,
  signs off the four partition configurations and the ECO top at both grades, and runs the
  project's checks on the ECO top with the partitions. Release 2.2's own top configurations
  are not run.
- The spare check holds used spares to the ECO stage's connections, the four-state reset run
  reads ``CTRL`` and ``STATUS`` after reset, the level-limit check and the integration figures
  take an ECO's configuration of the top, and ``flow/picture.tcl`` draws an ECO's cells and
  nets.
- The locked testbench is unchanged; ``signoff lock`` passes in the working checkout.

``make signoff``
----------------

One ``make -j2 signoff`` took 3,223 s (54 minutes) and exited 0. The ECO top's final DEF is
byte for byte that of the working build from which ``runs/signoff.csv`` was recorded.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make base-check``, before the ECO
     - 6 of 6 files match ``eco/release-2.2.1/base-2.2.txt`` (each level's final DEF and GDS)
   * - ``make base-check-fault``
     - a GDS read and written again passes; a DEF cell moved by one site, a GDS path moved by
       one unit, a truncated GDS, a missing GDS and a garbled list line each fail
   * - ECO stage on the routed top
     - 44 instances rewired (33 spares), 61 nets routed again, 9 s, no router marker
   * - feed sites of both partitions against the routed top
     - pass
   * - ``signoff run signoff/fde_beam.toml`` and ``fde_beam_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 41.48 / 45.42 mW, IR 0.469 /
       0.514%
   * - ``signoff run signoff/fde_adapt.toml`` and ``fde_adapt_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 28.01 / 30.61 mW, IR 0.226 /
       0.246%
   * - ``signoff run eco/release-2.2.1/fde_top.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable (``lock`` in a clean clone, which has
       no lock folder beside it); ``frozen`` 0 changes in all six items; power 202.71 mW, IR
       0.540%; the top alone +137.2 ps setup and +11.8 ps hold
   * - ``signoff run eco/release-2.2.1/fde_top_1g1.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; power 221.94 mW, IR 0.592%; the top
       alone +46.2 ps setup (change flag 1, the ECO's own path) and +11.8 ps hold
   * - ``make eco-equiv-2.2``
     - equiv against release 2.2's netlist differs at exactly the 12 listed registers; the list
       without ``u_regs.sticky[15]`` fails
   * - ``make flat-timing`` on the ECO top
     - 15 passed at each grade: setup +122.33 ps at 1.0 GHz and +31.33 ps at 1.1 GHz (func SS,
       margin 10 ps), hold +19.01 ps SS and +6.78 ps FF (margin 5 ps); skew 54.83 / 47.03 ps,
       insertion 367.63 / 235.74 ps (SS / FF)
   * - ``make level-limits``
     - 0 failed at each grade: SLVT 10.2 / 11.6 / 2.5%, hold buffers 1.49 / 1.80 / 2.90%; IR
       1.004% of 2.5% on the worse rail at 1.0 GHz and 1.101% at 1.1 GHz
   * - ``make sram-gates``
     - 13, 14 and 2 SRAMs each clocked through its own gate, at most 2.9, 2.9 and 1.1 um from
       the pin
   * - ``make spares``
     - every rule passes on the placed and final database of each level; on the ECO top 33
       spares used, each on the nets that the ECO gave it, revision bit 0 on
       ``spare_ahb_tiehi0``
   * - ``make eco-spares-fault``
     - a stage report with one used pin on another net fails the used rule
   * - ``make scan-shift``
     - 44 chains of 44 in 736 shift cycles, the ``RELOCK_STOP`` flop on none
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes on the patched RTL and on the ECO netlists; 0 unknown bits in
       ``CTRL`` and ``STATUS`` after reset, 68 of 68 SRAM clocks known
   * - ``make check-floorplan``
     - every rule passes on the placed levels, which the ECO does not change; utilization
       51.71% beam and 52.09% adaptation on the floorplan with the planned spares
   * - ``make power-views``
     - 128.71 mW against the block's 128.71 mW at 1.0 GHz, 140.68 mW against 140.54 mW
       (+0.10%) at 1.1 GHz
   * - ``make handoff-check``, ``make handoff-readback``
     - at each grade: LEF and Liberty match the ECO top's DEF and netlist, 14 copies equal to
       the build's; read-back worst setup 767.6 / 852.2 / 902.4 ps at 1.0 GHz and 676.6 /
       761.2 / 811.4 ps at 1.1 GHz, hold 57.6 / 39.7 / 28.9 ps
   * - ``make eco-masks``
     - 12 layers differ from release 2.2's top: M2 to M7 and V1 to V6; 35 the same
   * - ``make eco-drop-in``
     - the top's hand-off LEF and all 20 partition views match release 2.2's digests
   * - ``make eco-endpoints``
     - the registers that the ECO feeds, before and after, as in ``eco-2.2.1.rst``

Power at TT on the workload (``clk`` at the grade's period, ``hclk`` at 2.0 ns). Sign-off's
figure holds the specification's SRAM estimates that its drop analysis adds; the Liberty
figure is sign-off's figure less those additions. The top's figures are the whole block's.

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
   * - ``fde_top`` (block, ECO top)
     - 202.71
     - 128.71
     - 221.94
     - 140.54
     - 0.540 / 0.592

The block's power is release 2.2's to the last digit at both grades: the workload writes
``CTRL`` without bit 4, so ``RELOCK_STOP`` is 0 there and the block runs as release 2.2, and
the 33 spares were on the die before, tied.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.2.1
   * - flat setup, 1.1 / 1.0 GHz (ps)
     - +31.33 / +122.33
     - +31.33 / +122.33
   * - flat hold, SS / FF (ps)
     - +19.01 / +6.78
     - +19.01 / +6.78
   * - flat skew, insertion at SS (ps)
     - 54.83, 367.62
     - 54.83, 367.63
   * - the top alone, setup 1.1 / 1.0 GHz, hold (ps)
     - +138.5 / +229.5, +11.9
     - +46.2 / +137.2, +11.8
   * - power, Liberty, 1.0 / 1.1 GHz (mW)
     - 128.71 / 140.54
     - 128.71 / 140.54
   * - IR drop in all, 1.0 / 1.1 GHz (%)
     - 1.004 / 1.101
     - 1.004 / 1.101
   * - spares used at the top
     - 0 of 588
     - 33 of 588

``signoff run --release``
-------------------------

Each configuration was run again with ``--release`` and its own ``--out`` after ``make
signoff`` had finished writing the runs that the top's configurations read.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``signoff/fde_beam.toml``, ``signoff/fde_beam_1g1.toml``
     - SIGNOFF PASS, 27 passed, 7 not applicable, each
   * - ``signoff/fde_adapt.toml``, ``signoff/fde_adapt_1g1.toml``
     - SIGNOFF PASS, 27 passed, 7 not applicable, each
   * - ``eco/release-2.2.1/fde_top.toml``
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - ``eco/release-2.2.1/fde_top_1g1.toml``
     - SIGNOFF PASS, 30 passed, 4 not applicable

CI
--

``.ci/run`` in a clean checkout of ``c0d2737`` with ``HOME`` unset passed 7 of 7 parts in
1,325 s: ``ci-signoff`` (the ECO configuration's lock, design, bench, coverage and mutants on
the patched copy) 531 s, ``ci-crossing`` 277 s, ``ci-gating`` 77 s, ``ci-layout`` 106 s,
``ci-equiv`` 20 s, ``ci-early`` 286 s and ``ci-floorplan`` 28 s. It ran beside the six
``--release`` runs; alone, at ``b7e7934``, the same parts took 1,101 s.

Not run
-------

- Release 2.2's own top configurations (``signoff/fde_top.toml``, ``fde_top_1g1.toml``) are
  not part of this run; release 2.2 is signed off at ``28532cb``.
- ``signoff lock`` is not applicable in a clean clone; it passes in the working checkout.
- The fault runs of flat timing, level limits, the SRAM gates, the spare islands on the
  routed beam, scan shift, the power views and the hand-off check are not part of ``make
  signoff``; they passed at release 2.2 on the same partitions.
