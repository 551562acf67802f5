Release 1.0.1
=============

Release 1.0.1 is commit ``6810c92``, tagged ``v1.0.1``. Its RTL, constraints and flow are those
of release 1.0. It differs in the sign-off configuration: the locked limits of the top now
compute the outline goal ``outline_aspect`` from ``die_width_um / die_height_um``, the figures
that the run measures, with the same bounds (1.59 to 1.61). The goal therefore no longer needs
a row in ``signoff/pending``, which was removed since nothing else was listed, and
``runs/signoff.csv`` gained the recorded ``outline_aspect``. ``make flat-timing`` also reports
the typical corner and the fabric clock's tree (``94d2e73``).

A whole ``signoff run`` of the top on the layouts of release 1.0 then passed every check but
``record``, which had no recorded ``outline_aspect``; ``6810c92`` records it from a run of
``placement`` and ``goals`` (every other figure unchanged).

``make signoff``
----------------

One ``make -j2 signoff`` from a clean checkout of ``6810c92``, with ``build/`` an empty link and
the layout at 8 threads, took 2,028 s (34 minutes) and exited 0. Its three final DEFs are byte
for byte those of release 1.0 (``b5d373f``), as expected from unchanged sources; the GDS files
differ only in their date fields, as before.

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
     - SIGNOFF PASS, 29 checks passed, 5 not applicable; ``goals`` passes with
       ``die_area_um2`` 70,147 and ``outline_aspect`` 1.598
   * - ``make flat-timing``
     - 10 passed: setup +25.9 ps (func SS), hold +30.3 ps SS and +5.4 ps FF, skew
       35.2 / 30.5 ps, insertion 377.6 / 237.4 ps; reported without a limit: TT setup
       +260.8 ps and hold +18.4 ps, fabric clock skew 1.6 / 2.0 ps and insertion 66.5 /
       38.6 ps over its 135 flops
   * - ``make level-limits``
     - 0 failed: SLVT 5.6 / 6.1 / 1.6%, hold buffers 1.26 / 1.53 / 5.01%, IR 0.909% of
       2.5% on the worse rail
   * - ``make scan-shift``
     - 44 chains of 44, longest 597
   * - ``make xreset``, ``make xreset-netlist``
     - every run passes
   * - ``make check-floorplan``
     - 12 / 12 / 15 rules pass
   * - ``make handoff-check``, ``make handoff-readback``
     - pass, as in release 1.0

``signoff run --release``
-------------------------

In the same build, one level at a time with its own ``--out``
(``build/release-LEVEL``):

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - ``fde_beam``
     - SIGNOFF PASS, 27 checks passed, 651 s
   * - ``fde_adapt``
     - SIGNOFF PASS, 27 checks passed, 510 s
   * - ``fde_top``
     - SIGNOFF PASS, 29 checks passed, 739 s

In a checkout outside this machine's project folder the ``lock`` check has no locked copies to
compare and is not applicable; in the project's own checkout ``signoff lock`` passes (3 of 3
locked files equal).
