Runs
====

Every run that decided something, in order. Slack figures are the worst at
the named corner with extracted parasitics from routing on, and with the
global router's estimate before; "flow" figures come from the flow's own
reports and "sign-off" figures from ``signoff run``. Overflow counts global
routing tracks over capacity. Area is standard-cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis
     - ``c499c73``
     - all
     - synthesis, ``COEF_W`` 14
     - -66 (synthesis path report)
     -
     -
     -
     -
     - see ``synthesis-cell-counts.rst``
   * - first placement
     - ``741b294``
     - beam / adapt / top
     - detailed placement, ideal clocks, SS
     - 0 / 0 / 0 (worst +26 / +25 / +122)
     - 0
     -
     - a 107% spot on 0.3% of the beam
     -
     -
   * - first full pass
     - ``10a48ac``
     - beam / adapt / top
     - routed GDS
     - +1.6 / +3.4 / +116.6 (sign-off, func SS)
     - 0
     - +3.0 / +2.3 / +6.0 (sign-off, FF)
     - 1 to 3 edges
     - 0 router markers
     -
   * - beam sign-off, first and second
     - ``10a48ac`` and after
     - beam
     - whole ``signoff run``
     - +2.2 (sign-off)
     - 0
     - -1.16 at FF (sign-off)
     -
     - 0
     - 2,908
   * - ECO and budgets
     - ``78fa35b``
     - beam / adapt / top
     - routed GDS (flow)
     - +10.1 / +20.2 / +73.2
     - 0
     - +8.0 / +6.4 / +9.0 at FF
     - 1 to 9 tracks on 1 to 8 edges
     - 0 router markers
     - 2,939 / 3,657 / 1,351
   * - flat timing
     - ``48eb597``
     - assembled block
     - routed, both levels flat
     - +27.4 (func SS)
     - 0
     - +7.5 (func FF)
     -
     -
     -
   * - sign-off of every level
     - ``ee7c71f`` and ``0119dfb``
     - beam / adapt / top
     - whole ``signoff run``
     - +14.0 / +10.5 / +137.9 (sign-off, func SS)
     - 0
     - +6.6 / +4.3 / +9.5 (sign-off, FF)
     - 1 to 9 tracks on 1 to 8 edges
     - 0
     - 2,924 / 3,683 / 1,337
   * - channel rule on the old outline
     - ``7da8403``
     - top
     - detailed placement of the first full pass
     -
     -
     -
     -
     -
     - fails ten gaps, north channel 54.54 um (``closure.rst``)
   * - new outline, first floorplan
     - ``e9524a7`` (working tree)
     - top
     - floorplan
     -
     -
     -
     -
     -
     - refused: north channel 16.47 um from 298 wires, aspect 1.564
   * - new outline
     - ``e9524a7``
     - beam / adapt / top
     - detailed placement (flow, SS)
     - 0 (worst +37 / +60 / +84)
     - 0
     -
     - none over capacity
     -
     - 2,844 / 3,542 / 1,199 at the floorplan, scan flops counted
   * - partitions' sign-off, feed sites
     - ``e9524a7``
     - beam / adapt
     - whole ``signoff run``
     - +18.5 / +23.2 (sign-off, func SS)
     - 0
     - +6.0 / +5.3 (sign-off, FF)
     -
     - 0
     - 2,934 / 3,667
   * - top's sign-off, new outline
     - ``e9524a7``
     - top
     - whole ``signoff run``, 28 passed, goals failed
     - +103.3
     - 0
     - +6.0 (FF)
     -
     - 0
     - 1,334
   * - flat timing, new outline
     - ``e9524a7``
     - assembled block
     - routed, both levels flat
     - +25.9
     - 0
     - -17.35 (FF), skew 73.4 / 61.4 ps
     -
     -
     -
   * - clock balance after the tree
     - working tree
     - assembled block
     - flat timing
     - +25.9
     - 0
     - -8.27 (FF), skew 44.2 / 41.4 ps
     -
     -
     -
   * - clock balance after global route
     - working tree
     - assembled block
     - flat timing
     - +25.9
     - 0
     - +7.45 (FF), skew 61.9 / 32.0 ps; not kept
     -
     -
     -
   * - clock balance on the extracted routes
     - working tree
     - assembled block
     - flat timing
     - +25.9
     - 0
     - -1.78 (FF), skew 35.2 / 30.5 ps
     -
     -
     -
   * - top's ECO hold margin 14 ps
     - ``3a545fb``
     - assembled block / top
     - flat timing; whole ``signoff run`` of the top
     - +25.9 flat, +103.7 top (sign-off)
     - 0
     - +5.37 flat, +12.7 top (FF)
     -
     - 0
     - 1,329 top
   * - clean ``make signoff``, release 1.0
     - ``b5d373f`` (``v1.0``)
     - beam / adapt / top
     - every level from RTL, sign-off and own checks, 1,969 s
     - +18.5 / +23.2 / +103.7 (sign-off, SS); +25.9 flat
     - 0
     - +6.0 / +5.3 / +12.7 (sign-off, FF); +5.4 flat
     -
     - 0
     - PASS / PASS / OPEN (goals)
   * - ``signoff run --release``
     - ``b5d373f``
     - beam / adapt / top
     - release bars
     -
     -
     -
     -
     -
     - PASS / PASS / FAIL (goals, open item)
   * - clean ``make handoff``; ``.ci/run``
     - ``b5d373f``
     - block
     - views in 271 s; CI in 781 s, 5 of 5 parts
     -
     -
     -
     -
     -
     - views equal to those of ``make signoff`` but the GDS dates
   * - ``.ci/run`` with the floorplan faults
     - ``390c67d``
     - block
     - clean checkout, empty ``HOME``, 753 s
     -
     -
     -
     -
     -
     - 5 of 5 parts, 20 of 20 faults shown
   * - release 1.0.1: ``make signoff`` and ``--release``
     - ``6810c92``
     - block
     - clean checkout, 2,028 s; SIGNOFF PASS on all three levels, also under ``--release``
     - +18.5 / +23.2 / +103.7 (sign-off, func SS)
     - 0
     - +6.0 / +5.3 / +12.7 (sign-off, FF)
     -
     - 0
     - layouts equal to release 1.0's
   * - ECO of the top, tries 1 to 6
     - before ``37e9a63``
     - top
     - ECO stage on the routed 1.0.1 top (``eco-1.1.rst``)
     - try 6: +61.7 (flow, SS)
     - 0
     - try 6: +14.0 (flow, FF)
     - try 1: 49,134 tracks; try 6: none that lacks a free track
     - try 2: 9,115; try 3: 33; tries 4 to 6: 0
     - 1,549.1 (1.1 top)
   * - release 1.1 top, first whole sign-off
     - ``2927865``
     - top
     - SIGNOFF PASS, 30 checks, frozen included; figures recorded
     - +69.7 (sign-off, func SS)
     - 0
     - +11.4 (sign-off, FF)
     -
     - 0
     - 1,549.3
   * - release 1.1: ``make signoff``, ``make handoff`` and ``--release``
     - ``4fe3182``
     - block
     - clean checkouts, 1,798 s and 316 s; SIGNOFF PASS on all three levels
     - +18.5 / +23.2 / +69.7 (sign-off, func SS); +25.9 flat
     - 0
     - +6.0 / +5.3 / +11.4 (sign-off, FF); +5.9 flat
     -
     - 0
     - partitions equal to 1.0.1's; top LEF equal
   * - ``.ci/run`` for release 1.1, first
     - ``f8d3145``
     - block
     - clean checkout, empty ``HOME``, 732 s
     -
     -
     -
     -
     -
     - 5 of 5 parts
   * - ``.ci/run`` for release 1.1, with the frozen table and figures
     - ``a534b07``
     - block
     - clean checkout, empty ``HOME``, 664 s
     -
     -
     -
     -
     -
     - 5 of 5 parts
   * - ``.ci/run`` with the release records
     - ``5266b27``
     - block
     - clean checkout, empty ``HOME``, 593 s
     -
     -
     -
     -
     -
     - 5 of 5 parts
   * - release 1.1's layouts timed at 0.909 ns
     - ``d0666c0``
     - flat
     - routed (1.1), flat timing
     - -65.09 (func SS)
     - -34,111.5
     - +5.93 (FF)
     -
     -
     - 1,266 endpoints under +101 ps at 1.0 ns (``timing-1g1-start.rst``)
   * - 0.909 ns, run A: synthesis and placement at the new period
     - ``af0104f`` before its clock-tree fix
     - beam / adapt
     - detailed placement, SS
     - +34 / +18 (+4 / +19 at global route)
     - 0
     -
     -
     -
     - utilization 54.5 / 54.6%
   * - 0.909 ns, run B: routed
     - as run A
     - beam / adapt
     - routed, flow report
     - +6.5 / +20.5
     - 0
     - +7.0 / +7.3 (FF)
     - 0
     - 0
     - beam skew 119.5 ps (SRAM clocks on the root net)
   * - 0.909 ns, run C: SRAM clock feed, setup margins 20 / 15 / 10 ps
     - ``af0104f``
     - beam / adapt / top
     - routed, flow report; flat timing
     - +12.7 / +14.1 / +57.4; flat +31.44 (1.1 GHz), +122.44 (1.0 GHz)
     - 0
     - +6.7 / +5.1 / +14.1 (FF); flat +6.64
     - 0
     - 0
     - 3,107.2 / 3,947.6 / 1,517.5 (``closure-2.0.rst``)
   * - ``.ci/run`` for release 2.0, with the crossing test and both grades' early runs
     - ``28e43da``
     - block
     - clean checkout, empty ``HOME``, 853 s
     -
     -
     -
     -
     -
     - 6 of 6 parts
   * - ``.ci/run`` with the release's README
     - ``63f9005``
     - block
     - clean checkout, empty ``HOME``, 723 s
     -
     -
     -
     -
     -
     - 6 of 6 parts
   * - top-level testbench at both grades' clock ratios (``tb/README.rst``)
     - ``d21fa26``
     - block
     - RTL simulation; partial sign-off runs on release 2.0's layouts
     -
     -
     -
     -
     -
     - workload bit-exact at 0.909 / 2.0 and 1.0 / 2.0 ns; 5 ratio faults caught; power of the
       1.1 GHz top 269.2 mW, IR 0.590%
   * - release 2.0.1, ``make -j2 signoff``
     - ``dfc756c``
     - block
     - clean checkout, 2,828 s; SIGNOFF PASS on all six configurations, also under
       ``--release`` (``release-2.0.1.rst``)
     - +31.44 flat (1.1 GHz, SS)
     - 0
     - +6.64 flat (FF)
     - 0
     - 0
     - final DEFs byte for byte those of release 2.0
   * - ``.ci/run`` for release 2.0.1, with the testbench's ratio runs and faults
     - ``dfc756c``
     - block
     - clean checkout, empty ``HOME``, 852 s
     -
     -
     -
     -
     -
     - 6 of 6 parts (crossing part 137 s with the ratio runs and faults)
   * - ``.ci/run`` with the bench guards' faults (7 ratio faults)
     - ``ea48af4``
     - block
     - clean checkout, empty ``HOME``, 909 s
     -
     -
     -
     -
     -
     - 6 of 6 parts (crossing part 215 s)
   * - release 2.1 measurements: power of 2.0.1 by SRAM type, SRAM duty, area by unit
     - ``21cc492``
     - block
     - sign-off reports of 2.0.1, workload simulation, synthesis of 1.1 and 2.0.1
     -
     -
     -
     -
     -
     - SRAMs 192.6 of 245.8 mW; gating all 68 estimated at -46%; growth in the multipliers
       (``recovery-2.1.rst``)
   * - SRAM clock gates in the wrappers and in the clock-tree stage
     - ``fcd8507``
     - all
     - routed, flat timing
     - +27.58 flat (1.1 GHz, SS)
     - 0
     - +5.28 flat (FF)
     - 0
     - 0
     - 3,110.8 / 3,923.8 / 1,482.1; SRAMs +2.5 to +18.8 ps from the flops' mean (beam, SS)
   * - area recovery: multipliers summed before their register, synthesis aim 96%
     - ``58674f8``
     - all
     - routed, flat timing, sign-off of all six (record and the tops' levels failing)
     - +33.50 flat (1.1 GHz, SS)
     - 0
     - +7.15 flat (FF)
     - 0
     - 0
     - 2,847.1 / 3,582.3 / 1,511.8; 51.4% / 51.8% at the floorplan; block 128.8 / 140.6 mW
   * - release 2.1, ``make -j2 signoff``
     - ``3187ebc``
     - block
     - clean checkout, 2,984 s; SIGNOFF PASS on all six configurations, also under
       ``--release`` (``release-2.1.rst``)
     - +33.50 flat (1.1 GHz, SS)
     - 0
     - +7.15 flat (FF)
     - 0
     - 0
     - 2,847.1 / 3,582.3 / 1,511.8; block 128.8 / 140.6 mW (Liberty)
   * - ``.ci/run`` with the SRAM clock gates' part
     - ``afe3efe``
     - block
     - clean checkout, empty ``HOME``, 750 s
     -
     -
     -
     -
     -
     - 5 of 7 parts: the crossing test lacked the clock gate, two floorplan faults missed
   * - ``.ci/run`` for release 2.1
     - ``3187ebc``
     - block
     - clean checkout, empty ``HOME``, 999 s
     -
     -
     -
     -
     -
     - 7 of 7 parts
   * - spare islands in every level, revision ties kept (``eco-readiness-2.2.rst``)
     - ``589967f``
     - all
     - routed; ``make spares``; at the top 8 islands left 55% of the row sites beyond 30 um,
       22 left 44 sites at 30.8 um, 28 none
     - +31.33 flat (1.1 GHz, SS)
     - 0
     - +6.78 flat (FF)
     - 0
     - 0
     - 2,886.4 / 3,621.0 / 1,597.9; 51.71% / 52.09% at the floorplan with the spares
   * - whole sign-off of all six configurations with ``--record`` on those layouts
     - ``26832f1``
     - block
     - SIGNOFF PASS on all six; the partitions' bench had first failed on the tie cells'
       missing models (``d54f40c``)
     - +12.0 beam, +20.6 adapt, +229.5 top (1.0 GHz, SS)
     - 0
     - +6.2 / +4.9 / +11.9
     - 0
     - 0
     - block 128.71 / 140.54 mW (Liberty); ``make power-views`` 128.71 / 140.68 mW
   * - ``.ci/run`` with the spare islands
     - ``c7b4742``
     - block
     - clean checkout, empty ``HOME``, 1,004 s
     -
     -
     -
     -
     -
     - 7 of 7 parts
   * - metal-only ECO trial, beam and top (``eco-trial-2.2.rst``)
     - ``7ce4918``
     - beam, top
     - ECO stage 9 s a level; sign-off: all but ``record`` pass, ``frozen`` placement and base
       layers unchanged
     - +12.0 / +229.5 (1.0 GHz, SS), unchanged
     - 0
     - +6.2 / +11.9, unchanged
     - 0
     - 0
     - 0 cells moved; 5 and 6 nets routed again
   * - release 2.2, ``make -j2 signoff``
     - ``28532cb``
     - block
     - clean checkout, 3,949 s; SIGNOFF PASS on all six configurations, also under
       ``--release`` (``release-2.2.rst``)
     - +31.33 flat (1.1 GHz, SS)
     - 0
     - +6.78 flat (FF)
     - 0
     - 0
     - 2,886.4 / 3,621.0 / 1,597.9; block 128.71 / 140.54 mW (Liberty)
   * - ``.ci/run`` for release 2.2
     - ``402796e``
     - block
     - clean checkout, empty ``HOME``, 1,018 s
     -
     -
     -
     -
     -
     - 7 of 7 parts
   * - ECO of release 2.2.1 on the routed top, runs 1 to 5 (``eco-2.2.1.rst``)
     - ``8b9b5c7``
     - top
     - ECO stage 9 s; run 5 passes sign-off ``equiv`` against the patched RTL
     - -98.6, -5.1, +8.0, +40.4, +42.5 (1.1 GHz, SS, the top's own extraction)
     - -320.1 in run 1, then 0
     - +13.7 (FF), +35.1 (SS)
     - 0
     - 0
     - 33 spares used, 44 instances rewired, 61 nets routed again
   * - sign-off of the ECO top at both grades, working build
     - ``a2cc94c`` and ``1e8a7ce``
     - top
     - every check but ``power`` and ``ir``, which first read the copy's runs by plusargs
       (fixed in ``eb08dd5``); ``frozen`` 0 changes
     - +137.2 (1.0 GHz, SS); flat +31.33 (1.1 GHz)
     - 0
     - +11.8 (FF); flat +6.78
     - 0
     - 0
     - power 202.71 mW (sign-off, 1.0 GHz), as release 2.2
   * - ``.ci/run`` with the ECO configuration
     - ``b7e7934``
     - block
     - clean checkout, ``HOME`` unset, 1,101 s
     -
     -
     -
     -
     -
     - 7 of 7 parts
   * - release 2.2.1, ``make -j2 signoff``
     - ``c0d2737``
     - block
     - clean checkout, 3,223 s; base check, ECO, SIGNOFF PASS on the four partition and both
       ECO top configurations, also under ``--release`` (``release-2.2.1.rst``)
     - +31.33 flat (1.1 GHz, SS); the top alone +46.2
     - 0
     - +6.78 flat (FF)
     - 0
     - 0
     - 2,886.4 / 3,621.0 / 1,601.0; block 128.71 / 140.54 mW (Liberty)
   * - ``.ci/run`` for release 2.2.1
     - ``c0d2737``
     - block
     - clean checkout, ``HOME`` unset, 1,325 s beside the release runs
     -
     -
     -
     -
     -
     - 7 of 7 parts
   * - portrait floorplans, first placement (``floorplan-3.0.rst``)
     - ``c5d52e8``
     - beam / adapt / top
     - detailed placement at 0.909 ns, SS; the top first on the partitions' placed views
     - +21 / +10 / -528, then +65 with the frame timer's region (placed); GR +4 / +17
     -
     -
     - 13 / 12 edges one track over
     -
     - 51.74% / 51.73% at the floorplan with the spares
   * - portrait first full pass
     - ``c5d52e8``
     - beam / adapt / top
     - routed and streamed; the top placed -225, +83 with the tree built
     - +10.8 / +22.6 / +77.6 (0.909 ns, flow's extraction); flat +122.1 (1.0 GHz)
     - 0
     - +8.6 / +5.5 / +14.0 (FF); flat +6.9
     -
     -
     - 2,903.5 / 3,644.0 / 1,595.5
   * - sign-off of the first pass
     - ``c5d52e8``
     - beam / adapt / top
     - every check but ``record`` in the partitions; the top fails ``drc`` (V1.S.1, 141
       markers at the seam of beams 2 and 3) and ``levels``
     - +12.0 / +21.7 (alone); top +178.3
     -
     - +7.8 / +4.5; top +13.7
     -
     - 141 V1.S.1
     - power 203.66 mW (top, sign-off)
   * - spare coverage, error memory and the beam's seam
     - ``6ac9d67``, ``fdc18e1``
     - adapt / top / beam
     - islands added for 30 um coverage; error memory and banks moved; beam's top row empty
     - +15.1 / +57.2 / +13.6 (0.909 ns, flow); flat +123.3 (1.0 GHz)
     - 0
     - +8.0 / +14.1 / +5.2 (FF); flat +7.1
     -
     -
     - 2,877.3 / 3,669.0 / 1,582.4; 51.85% / 51.77% at the floorplan
   * - sign-off records, clean clone built at 8 threads
     - ``cc6146e``
     - beam / adapt / top
     - SIGNOFF PASS on the three portrait configurations, with ``--record``
     - +14.6 / +13.8 / +167.0 (alone, 1.0 GHz)
     - 0
     - +5.5 / +7.0 / +11.6
     - 0
     - 0
     - power 41.56 / 28.29 / 203.31 mW (sign-off)
   * - release 3.0, ``make -j2 signoff``
     - ``7ff90ca``
     - block
     - clean checkout, 2,169 s; SIGNOFF PASS on the three portrait configurations, also under
       ``--release``; every project check and its faults (``release-3.0.rst``)
     - +123.25 flat (1.0 GHz, SS); alone +14.6 / +13.8 / +167.0
     - 0
     - +7.07 flat (FF)
     - 0
     - 0
     - 2,879.8 / 3,673.8 / 1,585.8; block 129.31 mW (Liberty)
   * - ``.ci/run`` for release 3.0
     - ``7ff90ca``
     - block
     - clean checkout, ``HOME`` unset, 1,148 s beside the release runs
     -
     -
     -
     -
     -
     - 7 of 7 parts
   * - release 3.0's top with redrawn partition abstracts, ``signoff run --only power,ir``
     - ``0e2a341``
     - top
     - release 3.0's routed top at 1.0 GHz, only the partition LEFs replaced
       (``ir-cause-3.1.rst``)
     -
     -
     -
     -
     -
     - IR 1.697% to 0.687% (VSS), 1.25% to 0.60% (VDD); power 203.31 mW
   * - scan stitch turned, stitch on the timing-driven placement; every level laid out again
     - ``326c6a0``
     - beam / adapt / top
     - routed and streamed, views with supply pins at the feed sites
     - +11.1 / +13.2 / +66.7 (0.909 ns, flow's extraction); flat +24.5 (1.1 GHz), +115.5
       (1.0 GHz)
     - 0
     - +7.8 / +6.4 / +14.0 (FF, flow); flat +20.4 / +7.8 (SS / FF)
     -
     -
     - 2,877.1 / 3,659.2 / 1,613.1; scan nets 18,798 / 26,372 / 10,441 um routed
   * - sign-off of the six configurations, with ``--record``
     - ``9b4e52b``
     - beam / adapt / top at 1.0 and 1.1 GHz
     - SIGNOFF PASS on all six; the top's ``frozen`` against release 3.0 passes
     - +13.1 / +12.4 / +164.4 (alone, 1.0 GHz); top +73.4 (1.1 GHz)
     - 0
     - +6.5 / +5.9 / +13.8
     - 0
     - 0
     - power 41.50 / 28.17 / 203.10 mW (1.0 GHz), 45.45 / 30.79 / 222.37 mW (1.1 GHz); top IR
       0.593% / 0.651%
   * - release 3.1, ``make -j2 signoff``
     - ``50af1d8``
     - block, both grades
     - clean checkout, 2,982 s; SIGNOFF PASS on the six portrait configurations, also under
       ``--release``; every project check and its faults at both grades (``release-3.1.rst``)
     - +115.52 (1.0 GHz) and +24.52 (1.1 GHz) flat, SS; alone +13.1 / +12.4 / +164.4 and top
       +73.4
     - 0
     - +20.44 / +7.83 flat (SS / FF)
     - 0
     - 0
     - 2,877.1 / 3,659.2 / 1,613.1; block 129.10 / 140.97 mW (Liberty); top IR 0.593 /
       0.651%
   * - ``.ci/run`` for release 3.1
     - ``50af1d8``
     - block
     - clean checkout, ``HOME`` unset, 1,206 s after the release runs
     -
     -
     -
     -
     -
     - 7 of 7 parts
   * - release 3.1 rebuilt, layout stages only, for the hold cells by stage
       (``hold_share.tcl``)
     - ``50af1d8``
     - beam / adapt / top
     - routed and streamed, not signed off
     -
     -
     -
     -
     -
     - hold cells 1.67 / 2.38 / 3.03% of cell area counted in full; the top's 29 ECO cells
       outside its summary's 2.92%
   * - release 3.1.1, ``make -j2 signoff``
     - ``c7fb90f``
     - block, both grades
     - clean checkout; SIGNOFF PASS on the six portrait configurations and every project check,
       stopped in the level limits' fault run on a quoting error of its script
     -
     -
     -
     -
     -
     -
   * - release 3.1.1, ``make -j2 signoff``
     - ``afa7ce9``
     - block, both grades
     - clean checkout, 8,179 s beside a CI run; SIGNOFF PASS on the six portrait
       configurations, also under ``--release``; every project check and its faults at both
       grades, ``eco_hold`` among them (``release-3.1.1.rst``)
     - +115.52 (1.0 GHz) and +24.52 (1.1 GHz) flat, SS
     - 0
     - +20.44 / +7.83 flat (SS / FF)
     - 0
     - 0
     - 2,877.1 / 3,659.2 / 1,613.1; hold cells 1.67 / 2.38 / 3.03%; block 129.10 / 140.97 mW
       (Liberty)
   * - ``.ci/run`` for release 3.1.1
     - ``afa7ce9``
     - block
     - clean checkout, ``HOME`` unset, 3,436 s at a lower priority beside the release run
     -
     -
     -
     -
     -
     - 7 of 7 parts

The records of single runs are in this folder: ``synthesis-cell-counts.rst`` (the first
synthesis and the choice of ``COEF_W``), ``beam-signoff-first.rst`` (the first whole sign-off
of the beam, its netlist naming fault and the input-port hold miss), ``closure.rst`` (the new
outline, the IR drop at the feed points, the clock balance between the levels and the
sign-off runs on the new outline), ``release-1.0.rst``, ``release-1.0.1.rst``,
``release-1.1.rst``, ``release-2.0.rst``, ``release-2.0.1.rst``, ``release-2.1.rst``,
``release-2.2.rst``, ``release-2.2.1.rst``, ``release-3.0.rst``, ``release-3.1.rst`` and ``release-3.1.1.rst`` (the clean runs at each release commit),
``step-range-3.1.1.txt`` (the reference model's closed loop on a comb, white noise and 16-QAM, written by ``step_range.py``),
``ir-cause-3.1.rst`` (the top's static drop of release 3.0, its cause in the sign-off current and voltage files, and the fix),
``floorplan-3.0.rst`` (the portrait derivative's floorplans, its first full pass and the seam between abutting
beams), ``recovery-2.1.rst`` with
``sram-duty-1g0.txt`` and ``sram-duty-1g1.txt`` (the measurements behind release 2.1, the SRAM
clock gates in the layout, the area recovery and the power), ``eco-readiness-2.2.rst`` (the
spare islands and the revision field of release 2.2), ``eco-trial-2.2.rst`` (the trial of
the metal-only ECO stage), ``eco-2.2.1.rst`` (the metal-only ECO of release 2.2.1, its
mapping, its runs and its figures),
``eco-1.1.rst`` (the functional ECO of the top for release 1.1, its tries and its figures),
``timing-1g1-start.rst`` with ``timing-1g1-start-endpoints.txt`` (release 1.1's layouts timed
at 0.909 ns, the work list of the 1.1 GHz grade) and ``closure-2.0.rst`` (the runs that closed
it). ``signoff-CONFIG.txt`` are excerpts of each configuration's sign-off run with its five
worst setup and hold paths, written by ``excerpt.py``: the portrait's six
(``signoff-fde_beam_portrait.txt``, ``signoff-fde_beam_portrait_1g1.txt`` and the others)
from the clean run of release 3.1, the
landscape's from the clean run of release 2.2.1 (the top's from its ECO configurations), and
``release-1.1-liberty.txt`` and ``release-2.0-liberty.txt`` set the top's Liberty of two
releases side by side; ``signoff.csv`` holds the figures that sign-off recorded.
Layout pictures are named by the release whose layout they show, drawn by ``make pictures``
from that release's final DEF: ``fde_top-1.0-placed.png`` and ``fde_beam-1.0-placed.png`` are
the top and the beam after their first placement on release 1.0's outline,
``LEVEL-1.0.1-final.png`` each level as routed in release 1.0.1, ``fde_top-1.1-final.png`` the
top of release 1.1, ``LEVEL-2.0-final.png`` each level as routed in release 2.0, whose
layouts release 2.0.1 keeps byte for byte, ``LEVEL-2.1-final.png`` each level as routed in
release 2.1, and ``LEVEL-2.2-final.png`` each level as routed in release 2.2, with
``LEVEL-2.2-spares.png`` beside it, the same level's macros and spare islands alone.
``fde_top-2.2.1-final.png`` is the ECO top of release 2.2.1 as routed, and
``fde_top-2.2.1-eco.png`` and ``fde_top-2.2.1-eco-registers.png`` (the north channel alone)
keep its macros, spare islands, rewired cells and routed-again nets only, drawn by ``make
eco-pictures`` at that commit; the partitions of release 2.2.1 are those of release 2.2.
``LEVEL-3.0-final.png`` is each level of the portrait derivative as routed, and
``LEVEL-3.0-spares.png`` its macros and spare islands alone, drawn by ``make pictures`` from
the build whose final DEFs the clean run of release 3.0 gives byte for byte.
``LEVEL-3.1-final.png`` is each level of release 3.1 as routed, drawn the same way from the
build whose final DEFs the clean run of release 3.1 gives byte for byte (``release-3.1.rst``).
``fde_top-3.0-ir.png`` and ``fde_top-3.1-ir.png`` map the top's static drop on VSS from the
voltage files of release 3.0's sign-off at 1.0 GHz and release 3.1's at 1.1 GHz, drawn by
``ir_map.py`` at 12 mV full scale.

Before the new outline the top's whole run on the first full pass passed 28 checks and
failed ``constrained`` in ``shift``, since false paths had cut ``scan_en``'s cross-clock pairs
and removed their bound; they now have a maximum delay of one shift period.

RTL changes after the freeze: ``4bc8cce`` size-casts the rounded weight in
``fde_adapt_send`` because ``make lint`` reported an out-of-range part-select
in the branch for ``COEF_W`` below 14. At ``COEF_W`` 16 that branch is never
taken, so the synthesized logic and the signed-off layouts are unchanged;
the twelve bench runs pass on the new RTL.

Release 1.1 changes the RTL after the freeze for the per-beam error energy readout that
software asked for (``runs/eco-1.1.rst``). The change is a patch of the top's own modules,
``eco/rtl.patch``, applied to a copy; ``rtl/`` itself is unchanged since release 1.0. The
two ``reset_random`` runs of the 1.1 bench are one run of two rounds (seeds 1 and 2), since
sign-off takes at most twelve runs and the ``energy`` run took the twelfth place.

Release 2.0 folds release 1.1's change into ``rtl/``, ``model/``, ``tb/`` and ``design.json``,
and changes no RTL after that: the 1.1 GHz grade closed with synthesis, repair and one
clock-tree fix in the flow (``closure-2.0.rst``).

Release 2.0.1 changes no RTL, constraint or layout script: the top-level testbench (no longer
locked) takes the fabric clock's period, and the sign-off configurations run the power
workload at each grade's real clocks.

Release 2.1 changes the RTL after the freeze twice, each time for a figure measured in
``recovery-2.1.rst``: ``f5c5a2d`` puts a clock gate in front of every SRAM in its wrapper,
since the ungated SRAM clocks drew 78% of the block's power, and ``7a8b16b`` sums the complex
multipliers' products before their register and forms the tap step product in one cycle,
since the multipliers' partial-product registers held nearly all of the area that synthesis
at 0.909 ns had added. Neither moves a port-visible cycle, and the locked testbench passes
every run on both.

Release 2.2 changes the top's RTL after the freeze for the revision field only (``5471fc6``):
``fde_ahb`` takes the revision byte of ``ID`` from ``fde_revision``, eight kept tie cells, in
place of a constant that synthesis folded into the read logic, so that a metal-only release can
step it. The value stays 8'h02, the partitions' RTL is unchanged, and the locked testbench
passes every run.
