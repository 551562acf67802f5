Release 1.1: the error energy ECO
=================================

Release 1.1 adds the per-beam error energy readout (``ERR_ENERGY0`` to ``ERR_ENERGY3``, ``ID``
revision 2) to the top after release 1.0.1 was signed off and handed to chip integration, so
it is a change after the RTL freeze, made for that request. The outline, the pins and their
order and the partitions had to stay as they were, which is why the change was made as a
functional ECO on the routed top of 1.0.1 and not by laying the top out again.

The RTL change touches the top's own modules only (``fde_ahb``, ``fde_capture``, ``fde_error``,
``fde_regs``, ``fde_top``, and the new ``fde_err_energy``). It is ``eco/rtl.patch``, and the
model and testbench changes are ``eco/bench.patch``. Both are applied by make to a copy of the
sources (``build/fde_top-eco/src``), so ``rtl/``, ``tb/``, ``model/`` and the flow stay those of
1.0.1 and make rebuilds the start exactly.

Method
------

``eco/cones.py`` compares the start's synthesized netlist with that of the changed RTL,
endpoint by endpoint (register data pins, SRAM and partition inputs, output ports). Each pair
of cones is first simulated on 4,096 random values of its leaves, and those that agree are
then proved equal by the solver (z3 under a resource limit, so that the answer does not depend
on the load). Of 3,065 endpoints, 3,029 were proved unchanged and 36 changed: the 32 bits of
the crossing's read data, and ``ahb_hrdata[1:0]``, ``ahb_hresp`` and ``state[1]`` of the AHB
slave (the ID value and the new read-only addresses). Random values found 31 of them and the
solver the other 5, among them the AHB slave's decode, which random values reach too rarely. 223 registers are
new, and 1,170 gates of the new netlist form the cones to copy.

``eco/top_eco.tcl`` reads the routed start, removes the fillers, locks every start cell, builds
the new gates and registers (as scan flops), reconnects the 36 endpoints and sweeps the 171
start gates that then drive nothing. It places the new cells, builds the clock and scan
enable of the new flops, puts them at the end of scan chain 41, repairs the new logic on global
routes with the start's cells and untouched nets out of reach, routes incrementally, extracts,
and puts a delay cell before every end left within the top's 14 ps hold margin. The flow's
final stage then fills, checks and extracts as for any level.

Runs
----

.. list-table::
   :header-rows: 1

   * - Try
     - Placement
     - Result
     - Cause and next step
   * - 1
     - each new cell at the mean of its placed neighbours, then legalized
     - global routing stopped (GRT-0232), overflow 49,134 tracks, up to 745% near
       (29.6, 6.8) um
     - over a thousand cells piled into the 6.48 um south strip; spread them with the placer
   * - 2
     - the placer from those places, start cells locked, density 0.6
     - 9,115 router violations after five passes, not converging; repair added 1,883 cells
     - hold repair at the 14 ps margin worked on start endpoints whose routes it estimated
       worse than extraction; and the channel above ``u_adapt`` (x = 120 to 165 um) went from
       50% to 74% cell area. Repair on new logic only, and fences
   * - 3
     - fences below and above ``u_adapt``, start cells and untouched start nets out of repair's
       reach
     - routed with 33 violations, all at (125 to 135, 195 to 205) um; rerouting their nets
       gave 361
     - the channel's west corner, where the wires from below ``u_adapt`` turn in, has more
       nets than tracks. Read the energy through one word (``fde_err_energy`` selects it), put
       the energy registers and their share of the read path in the empty east end of the
       channel and the squarer and accumulator below ``u_adapt`` at its east end
   * - 4
     - three fences as above
     - routed clean (0 violations); setup +95.9 ps, but skew 164.9 ps and hold -38.7 ps at FF
     - the new flops hung in groups of 16 on buffers beside the nearest leaf reached 501 ps.
       A tree for each fence's flops, rooted two levels above the nearest start flop
   * - 5
     - as 4, with the trees
     - routed clean; setup +95.9 ps, hold +14.0 ps at FF, skew 46.9 ps; the frozen check found
       7 start cells moved by up to 0.2 um near the energy fence
     - the tree builder legalizes its own buffers and moved neighbours; lock the start cells
       for the whole stage, not only around legalization
   * - 6 (release)
     - as 5, start cells locked throughout
     - routed clean, frozen check passes; top alone +61.7 ps setup at SS and +14.0 ps hold at
       FF, skew 46.9 / 45.2 ps

The release's top, as laid out by try 6, against its start (``signoff run
signoff/fde_top-eco.toml``, figures of its frozen check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 1,733 (1,170 copied gates, 223 flops, clock trees, repair and hold cells)
   * - cells removed
     - 171 (listed under ``except`` in ``signoff/fde_top-eco.frozen.toml``)
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 3,004
   * - cells of the top, final
     - 10,350 (8,794 in 1.0.1)
   * - scan chain 41
     - 820 flops (597 before); 16,151 scan flops in all

.. image:: fde_top-1.1-final.png
   :width: 480
   :alt: the routed 1.1 top; the new logic lies below u_adapt at its east end and in the
         channel above it

Not judged
----------

``eco/cones.py`` decides which cones to copy; sign-off's ``equiv`` then proves the final netlist
equal to the new synthesis and ``rtl`` proves it against the new RTL, so a cone that it missed
would fail there. Few of sign-off's mutants land in the new logic (three in two draws: two
caught, one equivalent), so 23 more were made by hand on copies of the RTL; 20 were caught. The
three that survive change no port and are kept: address bit 9 dropped from the read decode
(such an address is refused in ``hclk`` before it reaches the sample domain), and ``win_slot``
or the reset taken out of ``err_ok`` (which is read only with ``err_valid``). Only one read of
the bench meets a load in its very cycle, and one the cycle after.
