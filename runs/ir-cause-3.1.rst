The top's static IR drop: cause and fix (release 3.1)
=====================================================

Release 3.0's top read 1.697% of drop on VSS (11.88 mV) at 1.0 GHz, against its 1.75% share,
where the landscape top had read 0.540% with the same partitions' power, die area and strap
widths and pitches. At 1.1 GHz, with power about 9.5% higher, it would have failed its share.
This record finds where the drop builds up from the top's sign-off current and voltage files
before anything was changed, and judges the fix by the sign-off command's own power and drop
analysis on the same routed top.

Runs
----

- Before: the sign-off run of ``fde_top_portrait`` in release 3.0's clean ``make signoff``
  (commit ``7ff90ca``), files ``ir/VSS.current.csv``, ``ir/VSS.voltage.csv`` and the same for
  VDD.
- After: ``signoff run --only power,ir`` with its own ``--out`` on the same routed top (the
  DEF of ``7ff90ca``, sha256 ``349b27b1...``), the configuration of ``fde_top_portrait`` with
  only the two partition abstracts replaced by ones whose supply pins were redrawn by
  ``flow/abstract_supply.py`` (commit ``0e2a341``). Power was the same 203.31 mW.
- The tables are written by ``runs/ir_cause.py TOP.def IR_DIR VSS VDD``; the maps by
  ``runs/ir_map.py`` (``runs/fde_top-3.0-ir.png`` before, ``runs/fde_top-3.1-ir.png`` for the
  release, both at 12 mV full scale).

What the files show
-------------------

The voltage file holds one row for each hardened instance: the solver places all of an
instance's current at a terminal, here at x = 100.87 um in every beam (VSS), on the beams'
middle line. Those terminals are the worst points of the net. The current file shows how the
current reaches them: of the current through the M6 to M7 vias inside each beam, 79 to 80%
(VSS) and 87 to 88% (VDD) passes within 10.8 um of the beam's middle line, and 97% within
21.6 um, where a beam fed evenly over its 191.16 um width would put 11% and 23% there. The
current then converges on that line on M8 (up to 6.46 mA on one M8 segment, VSS, at x = 108 to
109 um, between the VSS straps of M9 at x = 99.2 and 120.8 um) and on M6 (3.83 mA along a
beam's M6 strap next to the middle), so the drop builds up on M8 and M7 near the middle line, in the
M6 to M7 vias there, and along the beam's own M6, which the partition's run already counts.

.. list-table:: VSS, 1.0 GHz, before (release 3.0's abstracts)
   :header-rows: 1

   * - Instance
     - Drop at its terminal (mV)
     - M6-M7 via current inside it (mA)
     - Within 10.8 um of its middle
     - Within 21.6 um
   * - ``u_beam0``
     - 11.879
     - 59.43
     - 78.8%
     - 96.9%
   * - ``u_beam1``
     - 11.309
     - 59.55
     - 80.1%
     - 97.1%
   * - ``u_beam2``
     - 11.244
     - 59.50
     - 80.4%
     - 97.3%
   * - ``u_beam3``
     - 11.507
     - 59.44
     - 79.6%
     - 97.3%
   * - ``u_adapt``
     - 3.995
     - 41.85
     - 83.0%
     - 94.8%

The worst terminal of the top's own cells read 4.67 mV (``rebuffer860``, in the west strip at
y = 99.9 um). The review's reading holds: the solver takes a hardened instance's current at the
centre of each of its supply pin shapes, and the beam's pin shapes were its twenty M6 straps a
net, each 190.6 um long, all centred on one vertical line. The partition's M6 and the grid
below it are the partition's own run's to judge (0.45% for the beam in release 3.0, fed at
the feed sites); at the top that M6 was counted a second time.

Fix and result
--------------

Each partition's abstract now draws one supply pin shape at each feed site (700 a net in a
beam, 1,014 in the adaptation partition), as wide as the M7 strap and as high as the M6 strap,
so the top's analysis takes the current where the top's M7 really lands on the partition
(specification, Power grid). The top's grid, its M8 and M9 pins and every feed site are
unchanged (``make supply-pins``, ``make feed-sites-check``).

.. list-table:: the same routed top, 1.0 GHz, 203.31 mW
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - VSS drop, worst
     - 11.88 mV, 1.697% (at ``u_beam0``'s terminal)
     - 4.81 mV, 0.687% (the top's own cells in the west strip, y = 99.9 um)
   * - VDD drop, worst
     - 8.78 mV, 1.25%
     - 4.20 mV, 0.60%
   * - a beam's terminal, VSS
     - 11.24 to 11.88 mV
     - 0.59 to 0.63 mV
   * - a beam's M6-M7 via current within 10.8 um of its middle, VSS
     - 79 to 80%
     - 11.6% (even feeding: 11.3%)
   * - largest current on one M8 segment, VSS
     - 6.46 mA
     - 0.85 mA

The worst point of the top is now the top's own west strip near the south horizontal channel,
where the M9 and M8 straps are shared with the beams beside it. The release figures at both
grades, with the partitions laid out again, are in ``runs/release-3.1.rst``.
