ECO of release 2.2.1
====================

Release 2.2.1 makes a loop-back relock stop adaptation (Kadina-FDE interface, Relock stop) as a
metal-only change of release 2.2's routed top. The partitions are not touched. The change lives
in ``eco/release-2.2.1``: the RTL, model and bench patches that make applies to a copy of the
sources, the edit file ``fde_top.tcl`` that maps the difference onto spares, the base list, the
two sign-off configurations and ``eco.mk``. The figures below come from the working build of
``a2cc94c`` unless a line names another run; the release run's figures are in
``runs/release-2.2.1.rst``.

Mapping
-------

The patched RTL was synthesized as the top is (``build/eco/synth/fde_top.v``), and its cones
of the changed registers served as a guide. The edit file finds each net that it joins from
release 2.2's netlist by query, next to a comment that says what the query relies on, and stops
with an error where the netlist is not as expected:

- the next state of each ``ADAPT_EN`` register (its D net), and of ``ADAPT_STOP``
  (``u_regs.sticky[15]``, whose set synthesis tied to 0);
- the hold and load selects of the enable registers and ``rst_n``, from the AO32 and AND2
  that drive ``ADAPT_EN[0]``'s D;
- each enable's value (the inverter on its QN) and the CTRL address select, which all four
  read multiplexers share;
- each change flag's next state where it leaves its AO33 beside the register file, ahead of
  the buffers that carry it about 145 um south to the flops by the adaptation partition;
- read data bit 4 ahead of the response register's load multiplexer, and the write flag's
  inverse (the request register's QN).

Spares used, by island (33 of the 588 at the top; ``make spares`` holds them to the stage's
connections):

.. list-table::
   :header-rows: 1

   * - Island
     - Cells
     - Function
     - Spare flops left
   * - ``registers``
     - ``flop0``, ``aoi0``
     - ``RELOCK_STOP``: reset 1, the CTRL write's bit 4, else its value; clocked from the leaf
       of ``ADAPT_EN[0]``
     - 1
   * -
     - ``nor0``, ``nand0``, ``inv0``, ``buf0``
     - the stop (relock while ``RELOCK_STOP`` is set, outside reset) in both polarities, and a
       buffer of its inverse for ``north_2``
     -
   * -
     - ``nor1``, ``nor2``, ``nand1``, ``aoi1``, ``inv1``
     - ``ADAPT_STOP``'s set: any enable on after the cycle without the stop, ORed into the
       old next state
     -
   * -
     - ``nand2``, ``nand3``, ``oai0``, ``oai1``
     - change flags 2 and 3: the enable that was set, in a stop cycle
     -
   * - ``north_2``
     - ``nand0`` to ``nand3``, ``nor0`` to ``nor3``
     - the four enables held low in a stop cycle
     - 2
   * -
     - ``aoi0``, ``aoi1``, ``inv0``, ``inv1``, ``buf0``, ``buf1``
     - change flags 0 and 1, the stop buffered for the island, and a buffer for flag 1's
       80 um wire
     -
   * - ``ahb``
     - ``nor0``, ``nand0``, ``nand1``
     - read data bit 4: ``RELOCK_STOP`` on a CTRL read
     - 2
   * -
     - ``tiehi0``
     - revision bit 0 moves to it (``ID`` 0x46441003)
     -

Besides the spares, the stage rewires eleven cells of release 2.2: the D pins of the four
enable registers and of ``u_regs.sticky[15]``, the input of the first buffer of each change
flag (``rebuffer1043``, ``1045``, ``1048``, ``1049``), pin A1 of the read data's load
multiplexer (``_11909_``) and the two pins of ``_11716_`` that read revision bit 0. In all 44
instances are rewired and 61 nets routed again, in 9 s at 8 threads, with no router marker,
wiring fault or antenna violation. The ``registers`` island keeps one free flop, the other 27
islands two.

Runs that decided the mapping
-----------------------------

Each run is the ECO stage on the routed top, timed on its own extraction against the 1.1 GHz
constraints (before the edits: setup +139.6 ps at SS, hold +14.0 ps at FF).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Cause and the fix that followed
   * - 1
     - -98.6 ps
     - One NAND2x1 drove the stop's inverse to nine loads in three islands (236 ps of slew), and
       one INVx1 the stop to five. ``rst_n`` reaches the register file 686 ps into the cycle,
       so the change flags' paths, which go on through three buffers to flops 145 um away,
       missed. Fix: each polarity reaches ``north_2`` through a buffer of its own.
   * - 2
     - -5.1 ps
     - Change flag 1's inverter drove the wire to its first buffer, which stands 80 um away
       (165 ps). Fix: a spare buffer takes over that wire.
   * - 3
     - +8.0 ps
     - Flags 2 and 3 were built in ``ahb``, 28 um west of their gates, and came back east to
       their buffers. Fix: flags 2 and 3 in ``registers``, from a NAND2 (the old next state's
       inverse) and an OAI22 on the enable's QN.
   * - 4
     - +40.4 ps
     - Timing met. Sign-off equiv against the patched RTL's netlist failed at
       ``u_handshake.response_data[4]`` alone: the net behind the read data's write term is
       the write flag itself, taken for its inverse. Fix: the request register's QN.
   * - 5
     - +42.5 ps
     - Equiv passes. This is the released mapping.

Run 5 at the registers that the ECO feeds (``make eco-endpoints``; each level's own extraction,
partitions by their views):

.. list-table::
   :header-rows: 1

   * - Register (D)
     - Setup at 1.1 GHz, 2.2 / 2.2.1
     - Setup at 1.0 GHz, 2.2 / 2.2.1
     - Hold, 2.2 / 2.2.1
   * - ``u_regs.adapt_en[0..3]``
     - 391.6 / 161.7 ps (worst)
     - 482.6 / 252.7 ps
     - 71.1 / 131.6 ps
   * - ``u_regs.adapt_en_change[0..3]``
     - 259.7 / 42.5 ps (flag 1)
     - 350.7 / 133.5 ps
     - 106.9 / 132.5 ps
   * - ``u_regs.sticky[15]``
     - 314.7 / 123.5 ps
     - 405.7 / 214.5 ps
     - 39.1 / 80.7 ps
   * - ``u_handshake.response_data[4]``
     - 249.9 / 210.1 ps
     - 340.9 / 301.1 ps
     - 49.6 / 49.7 ps
   * - ``RELOCK_STOP`` (``spare_registers_flop0``)
     - none / 370.2 ps
     - none / 461.2 ps
     - none / 52.9 ps

No hold fix was needed, so no spare buffer serves one. Flat timing over both levels is that of
release 2.2 at both grades (setup +31.33 ps at 1.1 GHz and +122.33 ps at 1.0 GHz, hold
+19.01 ps at SS and +6.78 ps at FF): its worst paths lie elsewhere.

Equivalence
-----------

Sign-off ``equiv`` proves the ECO netlist equal to the synthesized patched RTL (6 of 6 items)
and matches the spare flop to ``u_regs.relock_stop`` by itself. ``make eco-equiv-2.2`` runs it
again against release 2.2's synthesized netlist, which must fail at exactly the registers in
``eco/release-2.2.1/equiv-2.2-differences.txt``, and it does:

.. code-block:: text

   differs registers u_ahb.ahb_hrdata[0]
   unmatched registers u_handshake.response_data[4]
   unmatched registers u_regs.adapt_en[0]        (and [1] to [3])
   unmatched registers u_regs.adapt_en_change[0] (and [1] to [3])
   unmatched registers u_regs.sticky[15]
   only in the final netlist: spare_registers_flop0
   PASS equiv points: the 12 registers of the list differ, and no other

The same comparison with ``u_regs.sticky[15]`` taken off the list fails, as the target shows
each time it runs.

Base and masks
--------------

``make base-check`` holds the rebuilt layouts of every level to ``eco/release-2.2.1/base-2.2.txt``,
written by ``make base-list`` (``checks/layout_digest.py``) from the clean build of release 2.2
(``28532cb``) that is still on this machine: each final DEF by sha256, and each final GDS by a
digest of its cells' sorted shapes by layer and their instances, without the file's dates. A
second build of the same commit matches in all six files; its top GDS differs from the
release's in 1,692 bytes, all of them dates. ``make base-check-fault`` fails the check on a DEF
cell moved by one site, a GDS path moved by one database unit, a truncated and a missing GDS and
a garbled list line, and passes a GDS that was only read and written again.

Sign-off's ``frozen`` finds 0 changes of placement, base layers, ports, pins, pin order and
outline against the rebuilt top. It counts ``cells_added`` 1, as in the trial of release 2.2,
although the two DEFs list the same components, and ``nets_rerouted`` 148: the router moved
some neighbours of the 61 nets that the stage routed again.

The layers whose shapes differ from release 2.2's merged GDS (``make eco-masks``) are M2 to M7
and V1 to V6, twelve masks. Every base layer, V0 and M1 are the same; M1 differs in the cell
hierarchy only (283 via placements), and its flattened shapes are equal. M7 changes because the
clock net ahead of the tree, which the spare flop left, and the leaf that it joined were routed
again.

Not run or open
---------------

- ``make eco-checks`` and both sign-off configurations ran on this build and are repeated in
  the release run; their figures are quoted from there.
- A read of ``STATUS`` in a relock's cycle is not tested; the bench reads ``CTRL`` in that cycle.
- The model places the relock at a slot cycle and keeps its timed writes 64 cycles from it, so
  only the bench's trials at the ports reach the same-cycle cases, and only with ``hclk`` at
  exactly twice the ``clk`` period.
- The recovery in the bench steps ``ALIGN`` three times and reads one window after each; the
  interface's wait of 14 blocks for every beam is derived from the window timing and not run as
  such.
- ``cells_added`` of 1 in ``frozen`` is not explained.
