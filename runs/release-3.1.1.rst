Release 3.1.1
=============

Release 3.1.1 is commit ``afa7ce9``, tagged ``v3.1.1``: release 3.1's RTL, netlists,
floorplans and layouts, with the hold share of the level limits counting the ECO stage's hold
cells, and the shift mode's hold exception between ``clk`` and ``hclk`` given a true reason.
Every run below started from a clean checkout of that commit with ``build/`` an empty link, on
the machine's 15 cores, with the layout at 8 threads and ``make -j2``.

What changed against release 3.1
--------------------------------

- Hold share: every stage that puts a cell in front of a short hold end names it through one
  procedure of the flow's shared settings (``hold_end`` for the route stage, ``hold_eco``
  for the ECO stage), the timing repair names its own ``hold<N>``, and the final summary
  counts that one prefix. Up to release 3.1 the ECO stage named its cells ``eco_hold_N``,
  which the summary did not count. A new fault of ``make level-limits-fault`` puts the ECO
  stage's cells in front of every hold end of the beam until they alone make 12% of its cell
  area (``tests/faults/eco_hold_share.tcl``); the level limits must fail on it.
- Shift mode: the hold false paths between ``clk`` and ``hclk`` stand on the requirement that
  a scan capture pulses the two clocks in separate cycles or masks the 44 ``clk`` and 35
  ``hclk`` registers that capture across the crossing (integration notes, Scan). The
  constraints, the notes and the top's sign-off configurations give that reason; the
  constraints' commands are unchanged.
- Documents: capture validity by the cycle that serves a write, and the points that the
  interface and specification left open (the first output valid, the block that first uses a
  new weight set, the cycles at which ``STATUS`` bits set and ``UPDATES`` counts, the steps
  that are stable for a narrow input, among others). No RTL, bench or model change.

The layouts are release 3.1's: each partition's final DEF is byte for byte that of a rebuild of
``50af1d8``, and the top's differs only in the names of its 29 ECO cells and their nets (the
DEF's lines, with those names masked and sorted, are equal).

Hold share, before and after
----------------------------

``runs/hold_share.tcl`` on each level's final database counts the hold cells by the stage that
inserted them. Before: a rebuild of ``50af1d8`` (release 3.1, whose records give 1.67 / 2.38 /
2.92%). After: the final databases of this run, whose summaries ``make level-limits`` judged.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Timing repair ``hold<N>``
     - Route stage
     - ECO stage
     - Share in release 3.1's summary
     - Share counted in full (this release's summary)
   * - beam
     - 2,877.1
     - 710 cells, 48.19 um2
     - none
     - none
     - 1.67%
     - 1.67%
   * - adaptation
     - 3,659.2
     - 1,217 cells, 87.07 um2
     - none
     - none
     - 2.38%
     - 2.38%
   * - top
     - 1,613.1
     - 671 cells, 47.12 um2
     - none
     - 29 cells, 1.69 um2
     - 2.92%
     - 3.03%

The limit is under 10% of cell area. In the fault run, 7,268 ECO-stage cells in front of the
beam's 7,268 hold ends make 12.94% of its cell area in one round. The fault run was also made once with the ECO stage's
cells named as before the fix (``eco_hold``), on this run's beam: the level limits then passed
it (``level limits fault eco_hold NOT caught``), and with the names of this release they fail
it (``FAIL fde_beam hold_buffer_area_pct: 14.40 (under 10)``).

Registers across the crossing in ``shift``
------------------------------------------

``runs/crossing_ends.tcl`` on this run's final top, in ``shift`` with the 1.0 GHz constraints
(both clocks at 10 ns), lists the ends of the setup paths between the clocks (its register
lists condensed here):

.. code-block:: text

   CROSSING hclk to clk: 44 data ends, 2021 ends from scan_en
     u_handshake.dst_request[0..42]$_DFFE_PP_/D, u_handshake.u_request_sync.stage[0]$_DFF_P_/D
   CROSSING clk to hclk: 35 data ends, 131 ends from scan_en
     u_handshake.src_response[0..32]$_DFFE_PP_/D, u_handshake.u_ack_sync.stage[0]$_DFF_P_/D,
     u_init_sync.stage[0]$_DFF_P_/D

These are the registers that the integration notes (Scan) name. The ends from ``scan_en`` are
its paths through its input delays on both clocks; its hold is checked against each
register's own clock.

``make signoff``
----------------

One ``make -j2 signoff`` took 8,179 s (2 hours 16 minutes) and exited 0. It shared the machine
with a CI run of the same commit for its first hour and with the partitions' ``--release`` runs
for its last twenty minutes; release 3.1's run, alone, took 2,982 s. An earlier clean run of
``c7fb90f`` had passed every sign-off run and project check but stopped in the level limits'
fault run, on a quoting error of ``tests/faults/level_limits.sh``, which ``afa7ce9`` mends.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - every level from RTL to GDS and the partitions' views
     - built from the empty folder
   * - feed sites of both partitions against the routed top
     - pass: 700 sites a net in the beam, 1,014 in the adaptation partition, as committed
   * - ``signoff run`` of the four partition configurations
     - SIGNOFF PASS, 27 checks passed, 7 not applicable (``lock`` in a clean clone, which has
       no lock folder beside it); power, drop and timing as in release 3.1
   * - ``signoff run`` of ``fde_top_portrait`` and ``fde_top_portrait_1g1``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; ``frozen`` 4 of 4 against release
       3.0's top; power 203.10 / 222.37 mW, IR 0.593% / 0.651%
   * - ``make flat-timing``
     - 15 passed at each grade: setup +115.52 ps (1.0 GHz) and +24.52 ps (1.1 GHz), hold
       +20.44 ps SS and +7.83 ps FF in ``func`` and ``shift``; skew 53.94 / 31.99 ps, insertion
       358.64 / 220.77 ps (SS / FF), as in release 3.1
   * - ``make level-limits``
     - 0 failed at each grade: SLVT 10.9 / 11.1 / 3.1%, hold buffers 1.67 / 2.38 / 3.03% (beam
       / adapt / top); IR in all 1.030% (1.0 GHz) and 1.130% (1.1 GHz) on VSS
   * - the other project checks at both grades (SRAM gates, spares, scan shift, four-state
       reset, floorplan rules, power views, hand-off check and read-back, supply pins)
     - pass
   * - fault runs of the feed sites, flat timing, level limits, SRAM gates, spare islands,
       scan shift, power views, hand-off and supply pins
     - each fault caught; the level limits' six, ``eco_hold`` among them:

       ``fault eco_hold caught: FAIL fde_beam hold_buffer_area_pct: 14.40 (under 10)``

``signoff run --release``
-------------------------

After ``make signoff`` had written its reports, ``signoff run --release`` ran on each of the
six configurations with its own ``--out`` folder, the partitions side by side at 2 threads and
then the tops side by side at 4. It compares each run's figures with the records of
``runs/signoff.csv``, which hold release 3.1's runs of the same layouts:

.. code-block:: text

   SIGNOFF PASS fde_beam_portrait: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_adapt_portrait: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_beam_portrait_1g1: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_adapt_portrait_1g1: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fde_top_portrait: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS fde_top_portrait_1g1: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clean clone, which has no lock folder beside it; in the
working checkout ``signoff lock`` passes (0 of 125 locked files missing or changed).

CI
--

``.ci/run`` in a clean checkout of ``afa7ce9`` with ``HOME`` unset passed 7 of 7 parts in
3,436 s, at a lower priority beside the release's ``make signoff``: ``ci-signoff`` 653 s,
``ci-crossing`` 1,352 s, ``ci-gating`` 281 s, ``ci-layout`` 252 s, ``ci-equiv`` 37 s,
``ci-early`` 752 s and ``ci-floorplan`` (33 floorplan faults) 109 s. Release 3.1's CI, alone
on the machine, took 1,206 s.

What was not run
----------------

No earlier release was rebuilt but release 3.1 (``50af1d8``), whose layout stages ran for the
hold figures above and which was not signed off again. The 1.1 GHz top's bench, coverage and
mutants ran in its sign-off runs, not in CI. The fault runs of the crossing, the reset run
and the floorplan rules ran in CI, not in ``make signoff``. ``make sram-duty`` was not run,
since the RTL is that of release 3.0. The open items are listed in the README.
