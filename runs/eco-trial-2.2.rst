ECO trial of release 2.2
========================

The metal-only ECO stage was tried once on the routed layouts of release 2.2, in the form that
a released ECO takes, and is not released. The trial lives in ``eco/trial-2.2``: the edit files
of the beam and the top, the RTL and bench patches of the revision step, its make targets and
its two sign-off configurations, which include the release's limits and add a ``[frozen]``
table against the routed start. ``make eco-trial`` applies the patches to a copy of the
sources, synthesizes the patched top, and runs ``flow/eco_metal.tcl`` on each level's final
database; ``make eco-trial-signoff`` signs both off. The figures below come from the working
build of ``7ce4918``, whose layouts are those of the release commit ``28532cb``.

The stage reads the filled, routed final database, times it on its own extraction, sources the
edit file, lifts ``dont_touch`` from exactly the instances and nets whose pins change, makes
the connections, puts the flags back, destroys the wires of every touched net, and routes them
in an incremental global route and a detailed route. It then runs the router's check, the
wiring trace and the antenna check, and writes the database, DEF, netlist and SPEF of the final
stage; make merges the GDS. It places and fills nothing. The database refuses to disconnect a
pin of a kept net, which is why the island's tie-low net, and not only its cells, has its flag
lifted (a fault script that removes the spares met the refusal first, ODB-0372).

Edits
-----

Beam: the inverters of island ``engine_0``, in the engine channel, go into the nearest net with
one load and at least 100 ps of setup slack. Top: the inverters of island ``ahb`` the same way,
and revision bit 0 moves from its own tie-low to the tie-high of the island beside it, so that
``ID`` reads revision 8'h03. The RTL patch sets ``fde_revision``'s ``VALUE`` to 8'h03, and the
bench patch the bench's expected ``ID``.

.. code-block:: text

   eco: inverter pair of island engine_0 into _08872_ ahead of _26632_/B, 128.1 ps of setup slack, load 0.6 um away
   eco: inverter pair of island ahb into _06552_ ahead of u_ahb.ahb_hrdata\[10\]$_DFFE_PP_/D, 1327.0 ps of setup slack, load 0.6 um away
   eco: revision bit 0 (_06512_) from u_ahb.u_revision.g_bit\[0\].g_low.u_tie to spare_ahb_tiehi0, 0.5 um away

.. list-table::
   :header-rows: 1

   * - Level
     - Instances rewired
     - ``dont_touch`` lifted and restored
     - Nets routed again
   * - beam
     - ``spare_engine_0_inv0``, ``spare_engine_0_inv1``, ``_26632_``
     - the two inverters; the net ``spare_engine_0_low``
     - ``spare_engine_0_low``, ``_08872_``, ``eco_pair_engine_0_0``, ``eco_pair_engine_0_1``
   * - top
     - ``spare_ahb_inv0``, ``spare_ahb_inv1``, ``u_ahb.ahb_hrdata[10]$_DFFE_PP_``,
       ``spare_ahb_tiehi0``, ``_11716_`` (pins A2 and A3, the loads of bit 0)
     - the two inverters and the tie-high; the net ``spare_ahb_low``
     - ``spare_ahb_low``, ``_06552_``, ``eco_pair_ahb_0``, ``eco_pair_ahb_1``,
       ``eco_revision_0``, ``_06512_``

The stage took 9 s at each level (4 threads), with no router marker, wiring fault or antenna
violation.

Timing
------

The worst slacks of the stage's own extraction, before and after, and sign-off's:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (flow)
     - Hold at FF (flow)
     - Sign-off setup / hold, start
     - Sign-off setup / hold, trial
   * - beam (1.1 GHz constraints in the flow, 1.0 GHz at sign-off)
     - +11.1 ps, unchanged
     - +7.6 ps, unchanged
     - +12.0 / +6.2 ps
     - +12.0 / +6.2 ps
   * - top
     - +139.6 ps, unchanged
     - +14.0 ps, unchanged
     - +229.5 / +11.9 ps
     - +229.5 / +11.9 ps

Both nets had slack far beyond the pair's delay, and neither is a worst path, so no worst
figure moved.

Sign-off
--------

Each trial configuration was run whole at 1.0 GHz. The 1.1 GHz grade was not run for the
trial: the layouts are the same, and the trial is not released.

.. list-table::
   :header-rows: 1

   * - Check
     - Beam
     - Top
   * - ``frozen``
     - pass: placement, base layers, pins and outline with 0 changes; 0 cells added, removed,
       resized or moved; 5 nets rerouted
     - pass: placement, base layers, ports, pins, pin order and outline with 0 changes;
       6 nets rerouted. The check's figure ``cells_added`` reads 1, although the two DEFs
       list the same 358,826 components with the same masters and places; it is most
       likely the spare tie-high, which had no signal connection in the start
   * - ``equiv``
     - pass against the release's synthesized netlist
     - pass against the synthesized patched RTL (``build/eco-trial/synth/fde_top.v``)
   * - ``equiv`` against the release's unchanged netlist (``--only equiv -D synth=...``)
     - not run (the beam's function did not change)
     - fails, as it must, on exactly one register: ``u_ahb.ahb_hrdata[0]``, the read data
       bit that takes revision bit 0. No output differs otherwise.
   * - ``rtl``, ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass, on the unchanged RTL and bench
     - pass, on the patched RTL and bench (``ID`` expected as 0x46441003)
   * - timing, electrical, constraints, clocks, power, IR, DRC, LVS, routing, placement,
       grid, macros, size, structure, crossings, lock
     - pass
     - pass; ``levels`` and ``goals`` pass
   * - ``record``
     - fails: ``runs/signoff.csv`` has no row for ``fde_beam-eco-trial``
     - fails: no row for ``fde_top-eco-trial``

The trial's figures were not recorded, so that the release's table holds release runs only,
and ``record`` fails for that reason alone: 28 of 29 judged checks pass in the beam and 30 of
31 at the top. ``antenna``, ``rebuilt`` and ``faults`` have nothing to judge, as in the
release's runs.

Not done
--------

- The trial covers the stage and the island's cells, not a real fix: no register was added
  and no spare flop used. A functional ECO would also need its logic cones copied from the
  resynthesized netlist, which the stage does not do.
- The 1.1 GHz configurations, the project's own checks (flat timing, scan shift, reset runs,
  floorplan rules, spare check) and the hand-off views were not run on the trial layouts.
- The trial's GDS was merged and signed off (DRC, LVS) but not compared with the start's
  GDS shape by shape beyond sign-off's ``base_layers``.
