Release 3.0
===========

Release 3.0 is commit ``7ff90ca``, tagged ``v3.0``: the portrait derivative, a 209.52 by
334.80 um outline with every stream on the west edge and AHB-Lite, the clocks, the resets and
scan on the east edge, signed off at 1.0 GHz. Every run below started from a clean checkout of
that commit with ``build/`` an empty link, on the machine's 15 cores, with the layout at 8
threads and ``make -j2``.

What changed against release 2.2.1
----------------------------------

- ``rtl/``, ``model/`` and ``tb/`` are release 2.2's with release 2.2.1's patches applied and
  nothing else; the vectors are written again by the model. ``RELOCK_STOP`` is an ordinary
  register of ``fde_regs`` and lands on a scan chain. The locked testbench is release 2.2.1's
  patched bench, unchanged.
- Every level is floorplanned again (``floorplan-3.0.rst``): the beam 191.16 by 54.0 um with
  its top row empty, the adaptation partition 138.78 by 105.30 um, the top with four stacked
  beams, the middle band and the east channel; M7 pairs moved 2.16 um; the west pin order in
  ``flow/west_pin_order.txt``.
- The sign-off configurations are ``signoff/LEVEL_portrait.toml`` with the locked limits; the
  landscape's configurations and its ECO rules leave the main line.
- The floorplan and spare checks judge the portrait's rules, the hand-off is written under
  ``build/handoff/portrait`` with the product line in every view, and the register crossing
  test reads ``ID`` 0x46441003 and a five-bit ``CTRL``.

``make signoff``
----------------

One ``make -j2 signoff`` took 2,169 s (36 minutes) and exited 0. Every level's final DEF is
byte for byte that of the working build from which ``runs/signoff.csv`` was recorded and the
pictures were drawn.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - every level from RTL to GDS and the partitions' views
     - built from the empty folder
   * - feed sites of both partitions against the routed top
     - pass: 700 sites a net in the beam, 1,014 in the adaptation partition
   * - ``signoff run signoff/fde_beam_portrait.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable (``lock`` in a clean clone, which has
       no lock folder beside it); power 41.56 mW, IR 0.447%; setup +14.6 ps, hold +5.5 ps
   * - ``signoff run signoff/fde_adapt_portrait.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 28.29 mW, IR 0.285%; setup
       +13.8 ps, hold +7.0 ps
   * - ``signoff run signoff/fde_top_portrait.toml``
     - SIGNOFF PASS, 29 checks passed, 5 not applicable; ``goals`` 7 of 7 (outline 70,147 um2,
       width over height 0.6258, block 768 cycles, latency 1,561 cycles, update every 8
       blocks, output every 4 cycles); power 203.31 mW, IR 1.697%; the top alone +167.0 ps
       setup and +11.6 ps hold
   * - ``make flat-timing``
     - 15 passed: setup +123.25 ps (func SS, margin 10 ps), hold +24.21 ps SS and +7.07 ps FF
       (margin 5 ps); skew 50.58 / 36.10 ps, insertion 328.16 / 204.46 ps (SS / FF)
   * - ``make level-limits``
     - 0 failed: SLVT 14.5 / 12.7 / 2.2%, hold buffers 1.42 / 1.99 / 2.23% (beam / adapt /
       top); IR 2.144% of 2.5% on VSS, 1.667% on VDD
   * - ``make sram-gates``
     - 13, 14 and 2 SRAMs each clocked through its own gate, at most 2.7, 2.8 and 1.9 um from
       the pin
   * - ``make spares``
     - every rule passes on the placed and final database of each level: 16, 19 and 32
       islands, every row site within 30 um of one
   * - ``make scan-shift``
     - 44 chains of 44 in 736 shift cycles; ``u_regs.relock_stop`` on the chain of
       ``scan_in[42]``
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes on the RTL and on the netlists from unknown, all-ones and random
       flops; 0 unknown bits in ``CTRL`` and ``STATUS`` after reset, 68 of 68 SRAM clocks known
   * - ``make check-floorplan``
     - 13, 13 and 18 rules pass on the placed levels; 51.85% beam and 51.77% adaptation on
       the floorplan with the planned spares; 299 west pins in the listed order; least strap
       clearance 0.808 um
   * - ``make power-views``
     - 129.33 mW against the block's 129.31 mW (+0.01%)
   * - ``make handoff-check``, ``make handoff-readback``
     - LEF and Liberty match the DEF and netlist at every level, every view opens with the
       product line; read-back worst setup 708.1 / 813.4 / 852.0 ps and hold 59.6 / 40.2 /
       28.6 ps (slow / typical / fast); the model's 38 tests pass from the hand-off's copy
   * - fault runs of the feed sites, flat timing, level limits, SRAM gates, spare islands,
       scan shift, power views and hand-off
     - each fault caught (1, 4, 5, 3, 6, 2, 2 and 7 faults)

Power at TT on the workload (``clk`` at 1.0 ns, ``hclk`` at 2.0 ns). Sign-off's figure holds
the specification's SRAM estimates that its drop analysis adds; the Liberty figure is
sign-off's figure less those additions. The top's figures are the whole block's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (mW)
     - Liberty (mW)
     - IR, worse rail (%)
   * - ``fde_beam``
     - 41.56
     - 27.66
     - 0.447 (limit 0.75)
   * - ``fde_adapt``
     - 28.29
     - 12.89
     - 0.285 (limit 0.75)
   * - ``fde_top`` (the block)
     - 203.31
     - 129.31 (limit 172.0)
     - 1.697 (limit 1.75); 2.144 with the beam's

``signoff run --release``
-------------------------

After ``make signoff`` had written its reports, ``signoff run --release`` ran on each of the
three configurations with its own ``--out`` folder:

.. code-block:: text

   SIGNOFF PASS fde_beam_portrait: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_adapt_portrait: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_top_portrait: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clean clone, which has no lock folder beside it; in the
working checkout ``signoff lock`` passes (0 of 122 locked files missing or changed).

CI
--

``.ci/run`` in a clean checkout of ``7ff90ca`` with ``HOME`` unset passed 7 of 7 parts in
1,148 s, beside the release runs: ``ci-signoff`` (lock, design, bench, coverage and mutants
of ``fde_top_portrait``) 374 s, ``ci-crossing`` 412 s, ``ci-gating`` 101 s, ``ci-layout``
81 s, ``ci-equiv`` 19 s, ``ci-early`` 137 s and ``ci-floorplan`` (32 floorplan faults) 24 s.

What was not run
----------------

No landscape release was rebuilt. The 1.1 GHz grade was not signed off, since release 3.0 has
one grade. ``make sram-duty`` and the CI-only fault runs (crossing, reset, floorplan) ran in
CI, not in ``make signoff``. The open items are listed in the README.
