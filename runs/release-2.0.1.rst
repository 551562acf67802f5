Release 2.0.1
=============

Release 2.0.1 is commit ``dfc756c``, tagged ``v2.0.1``: the layouts of release 2.0
(``deae0d6``) with a top-level testbench that takes the fabric clock's period, so that sign-off
runs each grade's workload with ``clk`` at 0.909 or 1.0 ns and ``hclk`` at 2.0 ns. Every run
below started from a clean checkout of that commit with ``build/`` an empty link, on the
machine's 15 cores, with the layout at 8 threads and ``make -j2``.

What changed against release 2.0
--------------------------------

- ``tb/fde_tb.sv`` takes ``+hclk_period_ns`` (``tb/README.rst``, Clock ratios). Without it,
  each of design.json's twelve runs prints the same lines as at ``deae0d6``: the logs of both
  commits' ``make sim`` were compared line by line, leaving out only the simulator's closing
  lines (the ``$finish`` line number, wall time and CPU time); ``tb/vectors/`` is unchanged.
- ``make sim`` adds the workload with ``clk`` at 0.909 and 1.0 ns against ``hclk`` at 2.0 ns.
- Every configuration's ``power.workload`` names both periods; ``tb/pending`` holds only its
  locked row again.
- ``make level-limits`` reads the 1.1 GHz top's drop from its sign-off run; the 1000/909 bound
  and its fault are gone.
- ``runs/signoff.csv`` records the 1.1 GHz top's power, which release 2.0 could not.

``make signoff``
----------------

One ``make -j2 signoff`` took 2,828 s (47 minutes) and exited 0. The final DEF of every level
is byte for byte that of release 2.0's clean run, and each final GDS has the same cells and
shapes (``checks/gds_same.py``: 214, 235 and 282 cells; the bytes differ in date fields).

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
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; power 245.76 mW at TT with ``clk``
       at 1.0 ns and ``hclk`` at 2.0 ns, IR 0.538%
   * - ``signoff run signoff/fde_beam_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 51.35 mW
   * - ``signoff run signoff/fde_adapt_1g1.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable; power 51.89 mW
   * - ``signoff run signoff/fde_top_1g1.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; ``power`` passes with the workload
       run at ``clk`` 0.91 ns and ``hclk`` 2 ns (269.16 mW at TT), ``ir`` 0.590% (VDD) and
       0.487% (VSS) of the top's 1.75%
   * - ``make flat-timing``
     - 10 passed at each grade: setup +122.44 ps at 1.0 GHz and +31.44 ps at 1.1 GHz (func
       SS), hold +25.44 ps SS and +6.64 ps FF, as in release 2.0
   * - ``make level-limits``
     - 0 failed at each grade: SLVT 12.1 / 7.1 / 1.5%, hold buffers 1.02 / 1.48 / 1.99%; IR
       1.022% of 2.5% on the worse rail at 1.0 GHz (top 0.538%) and 1.121% at 1.1 GHz (top
       0.590% from its sign-off run)
   * - ``make scan-shift``
     - 44 chains of 44 in 736 shift cycles
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes
   * - ``make check-floorplan``
     - 12 / 12 / 15 rules pass on the placed levels
   * - ``make handoff-check``, ``make handoff-readback``
     - at each grade: LEF and Liberty match the DEF and netlist, 12 copies equal to the
       build's; read-back worst setup 752.4 / 836.0 / 881.6 ps at 1.0 GHz and 661.4 / 745.0 /
       790.6 ps at 1.1 GHz, hold 57.3 / 40.0 / 28.6 ps, as in release 2.0

Power at TT on the workload run (``clk`` at the grade's period, ``hclk`` at 2.0 ns) and static IR
drop of each level alone, from the sign-off runs above; the top's power is the whole block's,
each partition counted with its own run at the same grade:

.. list-table::
   :header-rows: 1

   * - Level
     - Power 1.0 GHz (mW)
     - Power 1.1 GHz (mW)
     - IR VDD / VSS 1.0 GHz (%)
     - IR VDD / VSS 1.1 GHz (%)
   * - ``fde_beam``
     - 46.89
     - 51.35
     - 0.484 / 0.488
     - 0.530 / 0.534
   * - ``fde_adapt``
     - 47.39
     - 51.89
     - 0.432 / 0.460
     - 0.473 / 0.503
   * - ``fde_top``
     - 245.76
     - 269.16
     - 0.538 / 0.443
     - 0.590 / 0.487

The block's drop, the top's plus the worst partition's on each rail, is 1.022% at 1.0 GHz and
1.121% at 1.1 GHz (``make level-limits``), against 2.5%.

In the same checkout ``make sim`` passed all fourteen runs (49 s). The workload's one timed
register write got its OKAY 16 cycles after its cycle at 0.909 ns and 14 at 1.0 ns, of the 76
that the vectors allow. In the project's working checkout ``signoff lock`` passes (124 locked
files; ``tb/fde_tb.sv`` is no longer among them).

``signoff run --release``
-------------------------

In the same build, each configuration with its own ``--out`` (``build/release-CONFIG``), up to
three side by side. In the clean checkout the ``lock`` check has no locked copies beside it and
is not applicable.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``fde_beam``
     - SIGNOFF PASS, 27 checks passed, 1,014 s
   * - ``fde_adapt``
     - SIGNOFF PASS, 27 checks passed, 993 s
   * - ``fde_top``
     - SIGNOFF PASS, 30 checks passed, 1,862 s; ``record`` within its bounds, power 245.76 mW
   * - ``fde_beam_1g1``
     - SIGNOFF PASS, 27 checks passed, 1,002 s
   * - ``fde_adapt_1g1``
     - SIGNOFF PASS, 27 checks passed, 1,030 s
   * - ``fde_top_1g1``
     - SIGNOFF PASS, 30 checks passed, 1,880 s; ``record`` within its bounds, power 269.16 mW against the 269.17 recorded

CI
--

``.ci/run`` in a clean checkout of ``dfc756c`` with an empty ``HOME``: 852 s, 6 of 6 parts
(sign-off's lock, design, bench, coverage and mutants checks of the top 335 s; the crossing
test with the testbench's ratio runs and faults 137 s; layout through detailed placement 93 s;
equivalence 7 s; early runs of all six configurations 254 s; floorplan rules 26 s).

Hand-off
--------

The views that ``make signoff`` built for ``handoff-check`` were compared file by file with
release 2.0's separate clean ``make handoff``: 39 of its 40 files are byte for byte the same,
and the top's GDS has the same cells and shapes (282 cells, 705,872 shapes) with other date
fields. Nothing changes for chip integration.

Faults
------

.. list-table::
   :header-rows: 1

   * - Target
     - Faults caught
   * - ``make sim-ratio-faults`` (also in CI)
     - 5 of 5: ``hclk`` at 2.5 ``clk`` periods refused; ``clk`` 0.909 ns with ``hclk``
       1.818 ns refused (edges meet on the 1 ps grid); with that refusal patched out, the
       bench's watch fails the run on a shared edge at 248.430 ns; ``request_one_stage`` on a
       copy of the RTL caught by the workload at 0.909 ns (an access with five wait states);
       the ``step`` run at 0.909 ns fails the write-lag check (a write 234 cycles late)
   * - ``make sim-ratio-faults`` after the release, with the bench's two guards' faults
       (``tests/ratio/faults/reset_length.patch`` and ``edge_margin.patch``)
     - 7 of 7: the five above, a reset released 39.800 ns after it was asserted (shorter than
       40 ns) with ``hclk`` at 1.99 ns, and no time clear of both clocks' edges
   * - ``make level-limits-fault``
     - 5 of 5 at 1.0 GHz on this build
   * - ``make crossing-faults`` (also in CI)
     - 6 of 6

A probe, not kept as a target: each of the six patches of ``tests/crossing/faults`` on a copy of
the RTL, through the workload with ``hclk`` at 2.0 ns (``d21fa26``'s bench). ``ack_one_stage``
failed at both ratios and ``request_one_stage`` at 0.909 ns only, each on an access with five
wait states; ``pending_okay_on_reset``, ``release_transfer_accepted``,
``request_data_unsynchronized`` and ``requester_kept_in_sample_reset`` passed at both; ``make
crossing`` catches them, with its resets at each point of a transfer, which the workload does
not have.

The other fault runs that need routed layouts (flat timing, scan shift, hand-off views, feed
sites, reset) ran on release 2.0's layouts, which these equal byte for byte, with unchanged
scripts; they were not repeated (``release-2.0.rst``).

Also seen: before release 2.0.1 the 1.1 GHz power runs had ``clk`` at 0.909 ns and ``hclk`` at
1.818 ns, whose edges meet every 909 half periods of ``clk`` on the simulator's 1 ps grid
(``clk``'s half period rounds to 455 ps); the bench now refuses that pair.
