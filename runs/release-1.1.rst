Release 1.1
===========

Release 1.1 is commit ``4fe3182``, tagged ``v1.1``: the per-beam error energy readout, brought
into the routed top of release 1.0.1 by the functional ECO that ``eco-1.1.rst`` describes.
Every run below started from a clean checkout of that commit with ``build/`` an empty link, on
the machine's 15 cores, with the layout at 8 threads and ``make -j2``. The checkout rebuilds
release 1.0.1's top from its committed sources and then runs the ECO stage on it.

``make signoff``
----------------

One ``make -j2 signoff`` took 1,798 s (30 minutes) and exited 0. The partitions' final DEFs and
the 1.0.1 top's are byte for byte those of release 1.0.1's clean run; the 1.1 top's final DEF
is byte for byte that of the top whose sign-off figures ``runs/signoff.csv`` records.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - feed sites of both partitions against the routed 1.1 top
     - pass
   * - the ECO's frozen table against its report
     - pass: the 171 removed start cells, as committed
   * - ``signoff run signoff/fde_beam.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
   * - ``signoff run signoff/fde_adapt.toml``
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
   * - ``signoff run signoff/fde_top-eco.toml``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; ``frozen`` passes with 1,733 cells
       added, 171 removed, none resized or moved and 3,004 nets rerouted; ``equiv`` against the
       1.1 synthesis and ``rtl`` against the 1.1 RTL pass; ``record`` within 2% of the first
       whole run
   * - ``make flat-timing``
     - 10 passed: setup +25.9 ps (func SS), hold +30.3 ps SS and +5.9 ps FF, skew 38.9 /
       41.8 ps, insertion 382.5 / 249.2 ps; reported without a limit: TT setup +251.0 ps and
       hold +18.4 ps, fabric clock skew 1.9 / 2.2 ps and insertion 67.4 / 39.1 ps over 135 flops
   * - ``make level-limits``
     - 0 failed: SLVT 5.6 / 6.1 / 1.5%, hold buffers 1.26 / 1.53 / 4.30%, IR 0.915% of
       2.5% on the worse rail (top 0.427%)
   * - ``make scan-shift``
     - 44 chains of 44 in 884 shift cycles, 16,151 flops, longest 820 (chain 41)
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes: the 1.1 RTL, and all netlists from unknown, all-ones and random
       state
   * - ``make check-floorplan``, ``make check-floorplan-fde_top-eco``
     - 12 / 12 / 15 rules pass on the placed levels, and 15 of 15 on the routed 1.1 top
   * - ``make handoff-check``, ``make handoff-readback``
     - LEF of the top 334.8 x 209.52 um with 481 pins as in the DEF, Liberty at three corners
       with 479 pins as in the netlist, 12 copies equal to the build's; read-back worst setup
       685.5 / 784.1 / 841.7 ps and hold 67.3 / 42.3 / 28.0 ps at slow / typical / fast

``signoff run --release``
-------------------------

In the same build, one level at a time with its own ``--out`` (``build/release-LEVEL``). In
the clean checkouts the ``lock`` check has no locked copies beside the checkout to compare and
is not applicable; in the project's working checkout ``signoff lock`` passes (3 of 3 equal).

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - ``fde_beam``
     - SIGNOFF PASS, 27 checks passed, 320 s
   * - ``fde_adapt``
     - SIGNOFF PASS, 27 checks passed, 373 s
   * - ``fde_top-eco``
     - SIGNOFF PASS, 30 checks passed, 672 s

``make handoff``
----------------

A second clean checkout of ``4fe3182`` ran ``make -j2 handoff`` alone, which built every level,
the 1.1 top by its ECO and then the views, in 316 s; its manifest names ``4fe3182``, clean.

Against release 1.0.1's clean hand-off (``6810c92``):

- The top's LEF is byte for byte the same, as are every partition's LEF and Liberty views, the
  partitions' netlists, parasitics and constraints.
- The partitions' GDS files hold the same cells and shapes (``checks/gds_same.py``: 210 cells
  and 260,195 shapes for the beam, 216 and 296,997 for the adaptation partition); their bytes
  differ only in the date fields.
- The top's Liberty differs arc by arc as ``release-1.1-liberty.txt`` lists, written by
  ``checks/lib_arcs.py``. At SS the AHB-Lite inputs' setup requirement grew by up to 201 ps
  (``ahb_haddr``), 98 ps (``ahb_hwrite``) and 83 ps (``ahb_hsize``), ``scan_out[41]`` comes up
  to 166 ps later, and the streams, the loop-back and ``ahb_hrdata`` moved by 9 ps at most.

Faults
------

The project's checks were shown failing on their faults on the same layouts (the working
build, whose final DEFs equal the clean run's), outside CI since they need routed layouts:

.. list-table::
   :header-rows: 1

   * - Target
     - Faults caught
   * - ``make flat-timing-fault``
     - 3 of 3: a missing SPEF, a SPEF with one net, a skew limit of 1 ps
   * - ``make level-limits-fault``
     - 5 of 5, after the drop-limit fault was given a limit below the measured drop (it had
       1.0%, above the 0.915% that the via-site feeding gives, and no longer failed the check)
   * - ``make scan-shift-faults``
     - 2 of 2: two flops swapped in a chain list, one scan input rewired
   * - ``make handoff-check-fault``
     - 3 of 3: a moved pin, a flipped pin direction, a missing Liberty
   * - ``make feed-sites-check-fault``
     - 1 of 1: a moved feed site
   * - ``make xreset-faults``
     - 2 of 2
   * - ``make eco-frozen-check-fault``
     - 1 of 1: a removed cell dropped from the frozen table

Partition sources
-----------------

``eco/rtl.patch`` touches ``fde_ahb.sv``, ``fde_capture.sv``, ``fde_error.sv``,
``fde_regs.sv`` and ``fde_top.sv`` and adds ``fde_err_energy.sv``, all of them the top's own
modules; no file that a partition reads is changed, and ``rtl/`` is that of release 1.0.1.

The partitions' layouts and views, and the start, in the clean builds of both releases (the
first 16 hex digits of SHA-256; every pair is equal):

.. list-table::
   :header-rows: 1

   * - File under ``build/``
     - Release 1.0.1 (``6810c92``)
     - Release 1.1 (``4fe3182``)
   * - ``fde_beam/final.def``
     - ``edee708ba95f2d03``
     - ``edee708ba95f2d03``
   * - ``fde_beam/final.v``
     - ``8d17ad392d22f471``
     - ``8d17ad392d22f471``
   * - ``fde_beam/final.spef``
     - ``3eb1f4176b0b9608``
     - ``3eb1f4176b0b9608``
   * - ``fde_adapt/final.def``
     - ``35b89444672722a3``
     - ``35b89444672722a3``
   * - ``fde_adapt/final.v``
     - ``bc3bb9b1d0b44229``
     - ``bc3bb9b1d0b44229``
   * - ``fde_adapt/final.spef``
     - ``3d930662a2415ce0``
     - ``3d930662a2415ce0``
   * - ``views/fde_beam/fde_beam.lef``
     - ``6b28bfbd8559a878``
     - ``6b28bfbd8559a878``
   * - ``views/fde_beam/fde_beam.lib``
     - ``01a0905fa31302c0``
     - ``01a0905fa31302c0``
   * - ``views/fde_beam/fde_beam_typical.lib``
     - ``0194257234c80bff``
     - ``0194257234c80bff``
   * - ``views/fde_beam/fde_beam_fast.lib``
     - ``032d5273b75284a0``
     - ``032d5273b75284a0``
   * - ``views/fde_adapt/fde_adapt.lef``
     - ``2e007a385be673b9``
     - ``2e007a385be673b9``
   * - ``views/fde_adapt/fde_adapt.lib``
     - ``eed509ec0c48fa2f``
     - ``eed509ec0c48fa2f``
   * - ``views/fde_adapt/fde_adapt_typical.lib``
     - ``a1ff2dd96d79a645``
     - ``a1ff2dd96d79a645``
   * - ``views/fde_adapt/fde_adapt_fast.lib``
     - ``851fff30b8af2414``
     - ``851fff30b8af2414``
   * - ``fde_top/final.def`` (the 1.0.1 top, the ECO's start)
     - ``cf25663b960061d1``
     - ``cf25663b960061d1``
