Release 2.2: spare islands and the revision field
=================================================

Release 2.1 had no spare cells in its base layers, and its ``ID`` revision was a constant that
synthesis folded into the read logic. Release 2.2 lays out every level again with spare
islands in the rows, and draws the revision byte from eight kept tie cells, so that a later
fix and its revision step can be made in metal alone. The partitions' RTL is unchanged; the
top's changes only in ``fde_ahb``, which now takes the revision from ``fde_revision``. The
figures below come from the clean run of the release commit (``runs/release-2.2.rst``), unless
a line names another run.

Islands
-------

Each island is 21 cells in two rows, 4.644 by 0.54 um (2.51 um2): two ``SDFHx1``, four
``NAND2x1``, four ``NOR2x1``, two ``INVx1``, two ``BUFx2``, two ``AOI22x1``, two ``OAI22x1``,
one ``XOR2x1`` and one tie cell of each polarity, all RVT. The plan's list has these 21 cells,
though its text says 20; the area of 2.51 um2 is that of the 21. The top's columns take the
same cells in three rows (3.29 by 0.81 um), since a column's rows are 4.54 um long between its
keep-outs and taps.

The global placement stage (``flow/spares.tcl``) moves each island's target from the level's
settings to the nearest spot in the rows that keeps 5 um from every SRAM pin edge and clear
of the keep-outs and feed sites, with a clear span across the island at least as wide as the
island. It creates the cells there as fixed instances, ties every input of the combinational
spares and the flops' D, SI and SE to the island's tie-low, and puts the flops' clock pins on
``clk``. The combinational spares, both ties and the tie-low net are ``dont_touch``; the flops
are not, and the clock-tree stage balances them with every other sink. The flow writes the
islands to ``build/LEVEL/reports/spare_islands.txt`` after global placement and again from the
final database. An excerpt of the beam's:

.. code-block:: text

   island engine_0 (24.570 88.830) (29.214 89.370) inputs tied by spare_engine_0_tielo0, 21 cells
     spare_engine_0_flop0         SDFHx1_ASAP7_75t_R     FIRM
     spare_engine_0_nand0         NAND2x1_ASAP7_75t_R    FIRM dont_touch
     spare_engine_0_tielo0        TIELOx1_ASAP7_75t_R    FIRM dont_touch
     spare_engine_0_tiehi0        TIEHIx1_ASAP7_75t_R    FIRM dont_touch
     spare_engine_0_inv0          INVx1_ASAP7_75t_R      FIRM dont_touch

and of the top's, with the eight revision nets:

.. code-block:: text

   revision _06512_ driven by u_ahb.u_revision.g_bit\[0\].g_low.u_tie TIELOx1_ASAP7_75t_R at (131.760 207.900), 2 loads, dont_touch
   revision _06518_ driven by u_ahb.u_revision.g_bit\[1\].g_high.u_tie TIEHIx1_ASAP7_75t_R at (131.760 208.170), 1 loads, dont_touch
   revision _06521_ driven by u_ahb.u_revision.g_bit\[2\].g_low.u_tie TIELOx1_ASAP7_75t_R at (126.954 207.900), 2 loads, dont_touch
   revision _06525_ driven by u_ahb.u_revision.g_bit\[3\].g_low.u_tie TIELOx1_ASAP7_75t_R at (126.954 208.170), 2 loads, dont_touch
   revision _06529_ driven by u_ahb.u_revision.g_bit\[4\].g_low.u_tie TIELOx1_ASAP7_75t_R at (141.858 203.310), 1 loads, dont_touch
   revision _06535_ driven by u_ahb.u_revision.g_bit\[5\].g_low.u_tie TIELOx1_ASAP7_75t_R at (141.858 203.580), 1 loads, dont_touch
   revision _06539_ driven by u_ahb.u_revision.g_bit\[6\].g_low.u_tie TIELOx1_ASAP7_75t_R at (137.052 203.310), 2 loads, dont_touch
   revision _06543_ driven by u_ahb.u_revision.g_bit\[7\].g_low.u_tie TIELOx1_ASAP7_75t_R at (137.052 203.580), 1 loads, dont_touch

Bits 0 to 3 abut the island ``ahb`` and bits 4 to 7 the island ``north_2``, both in the north
channel beside the AHB slave, and each island holds a tie cell of either polarity.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare area
     - Farthest row site from an island's centre
   * - beam
     - 14
     - 35.1 um2
     - 28.2 um
   * - adaptation
     - 16
     - 40.1 um2
     - 27.1 um
   * - top
     - 28 (8 of them in three rows)
     - 70.2 um2
     - under 30 um

The top needed 28 islands where the plan gave at least 6. With the first 8 (beside the AHB
slave, the registers, the error formation, the reference delay and one under each beam's
stream registers) 55% of the top's row sites lay more than 30 um from an island, the farthest
188 um, since the north channel and the south strip are 335 um long. Six more along the north
channel and four down each column left 6,890 sites beyond 30 um, in the south strip between
beams 1 and 2 and below the adaptation partition; three more in each of those two places left
44 sites at 30.8 um, and moving the last of the second three to (195, 45) brought every site
within 30 um. The column islands first fell outside the columns: a two-row island is 4.64 um
wide and a column's rows 4.54 um, so they were built in three rows.

``make spares`` holds the placed and final databases of every level to these rules, and
``make spares-fault`` shows the check failing on a damaged copy of the beam:

.. code-block:: text

   missing caught: FAIL fde_beam make_up: island memories holds 0 XOR2, not 1
   halo caught: FAIL fde_beam halo: island memories at (32.336 179.820) (36.980 180.360) lies in the halo of u_capture.u_ram.u_ram
   clock caught: FAIL fde_beam flops: spare_memories_flop0 is clocked from tie net spare_memories_low, not from the clock port through the tree
   chain caught: FAIL fde_beam scan_chains: spare_memories_flop0 is listed on a chain

Area and utilization
--------------------

Utilization counts cells, taps and macros over the core. The spares are created after global
placement, so the floorplan rule counts the planned islands' area on top of the floorplan
database.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.1 at the floorplan
     - 2.2 at the floorplan, with the spares
     - Target
     - 2.1 placed
     - 2.2 placed
     - 2.1 routed
     - 2.2 routed
   * - beam
     - 51.4%
     - 51.71%
     - at most 52.1%
     - 51.8%
     - 52.18%
     - 52.7%
     - 53.1%
   * - adaptation
     - 51.8%
     - 52.09%
     - at most 52.4%
     - 52.2%
     - 52.48%
     - 53.1%
     - 53.4%

The placed and routed figures are reported beside the target and not held to it. A fault in
``make check-floorplan-faults`` (the placed beam without its islands, so that the rule adds the
planned ones) shows the rule failing at 52.18%.

Cell area, routed (the flow's final reports): beam 2,847.1 to 2,886.4 um2, adaptation
3,582.3 to 3,621.0 um2, top 1,511.8 to 1,597.9 um2 (70.2 um2 of it spares; the rest is the
larger tree and its repair for the top's 56 spare flops).

Timing and clock trees
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - flat setup at SS, 1.1 GHz
     - +33.5 ps
     - +31.33 ps
   * - flat hold at SS / FF
     - +21.9 / +7.15 ps
     - +19.01 / +6.78 ps
   * - flat skew at SS / FF
     - 39.1 / 29.5 ps
     - 54.83 / 47.05 ps
   * - flat insertion at SS / FF
     - 341.5 / 216.3 ps
     - 367.62 / 235.73 ps
   * - beam's tree at SS, final: skew / insertion
     - 23.8 / 353.3 ps
     - 39.8 / 397.7 ps
   * - adaptation's tree at SS, final
     - 28.3 / 351.3 ps
     - 29.6 / 363.1 ps
   * - top's tree at SS, final
     - 45.9 / 348.2 ps
     - 71.7 / 378.9 ps

The spare flops are the cause of the longer and wider trees. They stand where the logic has few
or no flops (the open bands between the beam's memory groups, the top's columns and south
strip), so the tree builder runs branches out to them and balances the rest against those.
The beam's setup after the tree fell from +7.8 to +0.2 ps at SS and came back to +11.1 ps by
the final stage. Every limit holds (skew 100 ps, insertion 595 ps).

Power
-----

Power at TT on the workload, Liberty (sign-off less the SRAM estimates that its drop analysis
adds):

.. list-table::
   :header-rows: 1

   * - Grade
     - Release 2.1
     - Release 2.2
     - Target
   * - 1.0 GHz
     - 128.79 mW
     - 128.71 mW (-0.06%)
     - at most 172.0 mW
   * - 1.1 GHz
     - 140.62 mW
     - 140.54 mW (-0.06%)
     - at most 188.4 mW

By level at 1.0 GHz (Liberty): beam 27.62 to 27.58 mW, adaptation 12.58 to 12.61 mW, the
top's own cells 5.72 to 5.80 mW. The spare cells themselves draw leakage only (their inputs
are tied), and the spare flops' clock pins add load to the trees: clock power moved by +0.003
mW in the beam, -0.031 mW in the adaptation partition and +0.009 mW at the top, which is
within what a new tree moves anyway. With the power-bearing views the top's analysis gives
128.71 and 140.68 mW (``make power-views``).

Not done or weak
----------------

- The spare flops are clocked from ``clk`` alone. The top's fabric domain (``hclk``, 135
  flops by the AHB slave) has no spare flop; a fix there would need a spare flop moved to
  ``hclk`` by a metal change of its clock pin.
- The islands' inputs share one tie-low net an island. A fix that uses a spare lifts one
  input at a time off that net, and the net must be routed again.
- No island was placed by hand after the search; an island's spot is the nearest legal one to
  its target, so the islands of the top's south strip lie at the strip's lower rows.
- The extra branches of the tree to the spare flops are not measured separately in power.
