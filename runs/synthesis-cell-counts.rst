Synthesis cell counts and the coefficient width
===============================================

The first synthesis of every level at full size ran at commit ``c499c73``
with ``COEF_W`` = 14, at the slow corner with LVT and RVT cells. The
specification plans 21,000 cells for a beam, 23,000 for the adaptation
partition and 9,000 for the top, 116,000 in all with four beams.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - ``COEF_W`` 14, first run
     - ``COEF_W`` 14, margin, split multiplier
     - ``COEF_W`` 16, margin, split multiplier
   * - ``fde_beam``
     - 21,000
     - 15,911
     - 17,638
     - 18,976
   * - ``fde_adapt``
     - 23,000
     - 19,337
     - 21,457
     - 22,745
   * - ``fde_top`` (own logic)
     - 9,000
     - 6,186
     - 6,178
     - 6,178
   * - block, four beams
     - 116,000
     - 89,167
     - 98,187
     - 104,827

The first run met the clock only by synthesis's own layout estimate, which
left out the 5% derate of the constraints and built every path to the full
period. Its path report was 66 ps short in the engine's complex multiplier
(``u_xform.g_lane[0].u_cmul``), from the operand registers through four
products and the rounded sum. Two changes followed: the multiplier registers
its products before the sum, and synthesis aims at 90% of the period with
the derate. At ``COEF_W`` 16 the partitions then keep about 75 ps at
synthesis (``fde_beam`` +76 ps, ``fde_adapt`` +72 ps, ``fde_top`` +129 ps).

``COEF_W`` moves the partitions by about 7% between 14 and 16, and 16 comes
nearest the plan, so it was set to 16 at commit ``88c2e9d``. The remaining
gap (about 10% below the plan, and the top a third below) is not made up:
the plan's sizes were estimates, and no logic is added to reach a size.
The counts before scan, clock tree and hold repair are those above; placed
counts are in the run table.

The middle column comes from a separate comparison of the old and new
engine with the margin applied; it is given to show the size of each step,
not as a run of the committed flow.
