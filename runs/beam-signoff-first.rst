First sign-off runs of the beam partition
=========================================

The beam partition was the first level through a whole ``signoff run``, on
the routed database of the first full pass (``10a48ac`` and the working tree
of that hour). Two runs decided something.

First run
---------

Nineteen checks passed, among them slack, clocks, electrical, routing, DRC
and LVS. Seven others could not run, all for one reason::

    ERROR equiv  yosys exited with 1: .../layout/final.v:95321: ERROR: Cannot
    add cell `\scan_en_tree_0_0' because a signal with the same name was
    already created at .../layout/final.v:22193

The scan stitch named each buffer of the scan-enable tree and its output net
alike, which a written netlist cannot hold. The same stitch gave the scan
output buffers names with brackets (``scan_out[6]_buffer``), and the
extracted parasitics lost their pins::

    FAIL parasitics SS  106 of 22470 loaded nets have no or partial parasitics

The gate-level runs also failed from every start state, on the first clock
edge, where the design's own assertions fired before the reset had reached
the partitions (``fde_xform.sv:496``, ``fde_beam_ring.sv:176``).

Fixes: the tree's nets take a ``_net`` suffix and the scan-output buffers and
nets lose their brackets (``flow/scan_stitch.tcl``), and the bench turns the
design's assertions on only once the first reset is released.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - equiv, rtl, structure, crossings
     - could not run
     - pass
   * - parasitics
     - 106 nets partial
     - pass
   * - gatesim
     - 0 of 13
     - 20 of 24 (the four misses came from bench files edited during the run)
   * - hold, func and shift, FF
     - +3.0 ps
     - -1.16 ps, ``wt_data[48]`` to ``wt_data_q[48]``, 2 of 5,773 ends
   * - IR drop, VDD / VSS
     - could not run
     - 0.93% / 3.49% (limit 0.75%)

The hold miss is on an input port path. With 800 ps of the cycle given to
the top, these paths closed setup at SS and hold at FF within 3.5 ps of each
other, so sign-off's extraction, 0.4 ps away from the router's, left them
short, and an ECO had no setup slack for a hold cell: the ECO stage found
the end and added nothing. The partition's input share was raised from 200 to
250 ps (the top now has 750 ps of an input's cycle), and the ECO stage
(``flow/eco.tcl``) mends any end left under 3 ps of hold.

The VSS drop of 3.49% is at ``clkbuf_sram_4`` in the top row beside the north
SRAMs, and the VDD drop of 0.93% at a working bank; the cause is followed up
in the power grid.
