Integration notes
=================

These notes are for the chip team that places Kadina-FDE four times on the
die. The interface page gives the behaviour at the ports and registers, and
the specification the schedules and budgets.

Views
-----

``make fde_top`` builds every level and leaves the hand-off views under
``build/``. None of them is committed, since they are rebuilt from the
checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS of the block, partitions merged
     - ``build/fde_top/final.gds``
   * - netlist and parasitics of each level
     - ``build/LEVEL/final.v``, ``build/LEVEL/final.spef``
   * - LEF and Liberty (slow, typical, fast) of each partition
     - ``build/views/LEVEL/LEVEL.lef``, ``LEVEL.lib``, ``LEVEL_typical.lib``,
       ``LEVEL_fast.lib``
   * - SDC of each level, modes ``func`` and ``shift``
     - ``constraints/LEVEL.sdc`` (the mode is the variable ``SIGNOFF_MODE``)
   * - reference model
     - ``model/``

The top has no LEF or Liberty of its own yet. The outline is 362.88 by
226.8 um (1.6:1), with M8 and M9 carrying the supply mesh.

South pin order
---------------

The wide interfaces sit on the south edge, west to east, in the order of the
adjacent beam router. Within each group the bits run from bit 0 in the west.
The figures were read from the routed top at the commit named in the README.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - x of the first and last pin (um)
   * - beam 0
     - ``bin0_valid``, ``bin0_i[0:15]``, ``bin0_q[0:15]``, ``bout0_valid``,
       ``bout0_i[0:15]``, ``bout0_q[0:15]``
     - 1.260 to 60.972
   * - beam 1
     - the same for beam 1
     - 63.468 to 123.180
   * - loop-back
     - ``lpbk_valid``, ``lpbk_i[0:15]``, ``lpbk_q[0:15]``, ``lpbk_sel[0:1]``
     - 165.420 to 197.436
   * - beam 2
     - the same as beam 0 for beam 2
     - 239.724 to 299.436
   * - beam 3
     - the same as beam 0 for beam 3
     - 301.932 to 361.644

AHB-Lite, ``clk``, ``hclk``, the resets and the scan ports are on the north
edge.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``hclk`` (500 MHz) are asynchronous to each other. The
block's own tree reaches its registers about 305 ps after the ``clk`` pin at
SS and 186 ps at FF; the port budgets count from that mean arrival, so the
router's registers should be clocked to match it within the skew that the
router's own budget allows.

``rst_n`` must be held low for at least 40 ns and ``hresetn`` for 20 ns. Hold
``rst_n`` low whenever ``clk`` is stopped: every register except ``ID`` is in
the sample domain, so an AHB access to it waits for ``clk``.

Scan
----

There are 44 chains (``scan_in[43:0]``, ``scan_out[43:0]``): 8 in each beam
partition (bits 8 *b* to 8 *b* + 7), 8 in the adaptation partition (bits 32
to 39), three on ``clk`` in the top (40 to 42) and one on ``hclk`` (43). Each
chain holds at most 1,200 flops. The scan flops have only an inverted output,
so a chain inverts at every flop; ``build/LEVEL/reports/scan_chains.txt``
lists each chain's flops in order. In shift mode ``scan_mode`` is held at 1
and both clocks run at 10 ns.
