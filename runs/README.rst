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

The records of single runs are in this folder: ``synthesis-cell-counts.rst``
(the first synthesis and the choice of ``COEF_W``) and
``beam-signoff-first.rst`` (the first whole sign-off of the beam, its netlist
naming fault and the input-port hold miss). The partitions' whole runs gave
SIGNOFF PASS (27 checks each). The top's whole run passed 28 checks and
failed ``constrained`` in ``shift``::

    fail crossings/shift: clk to hclk: no bound on the paths to
    u_ahb.address[0]$_DFFE_PP_/SE ... hclk to clk: no bound on the paths to
    adapt_frm_block$_SDFF_PP0_/SE ... and 1791 more

Its SDC had cut ``scan_en``'s cross-clock pairs with false paths, which
remove a crossing's bound. They now have a maximum delay of one shift
period, and on the rebuilt top the sdc, constrained, exceptions, slack,
clocks and electrical checks pass; the whole run is still to be repeated. ``fde_top-placed.png`` is the top
after its first placement and ``LEVEL-final.png`` each level as routed.

RTL changes after the freeze: ``4bc8cce`` size-casts the rounded weight in
``fde_adapt_send`` because ``make lint`` reported an out-of-range part-select
in the branch for ``COEF_W`` below 14. At ``COEF_W`` 16 that branch is never
taken, so the synthesized logic and the signed-off layouts are unchanged;
the twelve bench runs pass on the new RTL.
