Timing at 0.909 ns: the starting list
=====================================

The new speed grade runs the sample clock at 0.909 ns (``constraints/grade_1g1.sdc``) where
release 1.1 runs it at 1.0 ns (``grade_1g0.sdc``). Before changing anything we timed release
1.1's routed layouts as they stand, commit ``4fe3182`` with the 1.1 top from its ECO, flat
over both levels with every level's netlist and extracted parasitics, and listed the setup
endpoints that the new grade will have to fix. An endpoint is on the list when its slack in
mode func at SS is under +101 ps at 1.0 ns. That is the 91 ps which the period loses plus
10 ps kept for crosstalk, since no timer in this flow computes it, or about +10 ps at
0.909 ns.

Flat figures
------------

The flat timing check at both grades, mode func (``flat.figures``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 ns (``1g0``)
     - 0.909 ns (``1g1``)
   * - worst setup slack, SS
     - +25.91 ps
     - -65.09 ps
   * - failing setup endpoints, SS
     - 0
     - 1,124
   * - setup TNS, SS
     - 0
     - -34,111.51 ps
   * - worst setup slack, TT / FF
     - +251.01 / +304.24 ps
     - +160.01 / +213.24 ps
   * - worst hold slack, SS / TT / FF
     - +30.26 / +18.37 / +5.93 ps
     - the same

Every listed endpoint moves by exactly 91.00 ps between the grades, because all of them are
register to register on ``clk``. The list below +101 ps at 1.0 ns and the list below +10 ps at
0.909 ns hold the same 1,266 endpoints, and the 1,124 failing ones are among them. Their
negative slacks at 0.909 ns add up to the TNS above.

Classes
-------

A class is one level, one unit at the start and one at the end, with the four beams
together. ``Fail`` counts the endpoints below 0 ps at 0.909 ns, and levels are the
combinational cells between launch and capture, over the class.

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Path
     - Endpoints
     - Fail
     - 1.0 ns (ps)
     - 0.909 ns (ps)
     - Levels
     - Likely cause
   * - C1
     - beam
     - ``u_xform.operand`` into the ``fde_cmul`` product registers (``re_re``, ``im_im``,
       ``re_im``, ``im_re``)
     - 580 (145 a beam)
     - 536
     - +25.91
     - -65.09
     - 13 to 25
     - The 14 by 16 bit product in one cycle: partial-product selection in five to ten levels
       of AO/OA gates (behind an operand bit with a fanout of 19 in the worst path), two to
       four full-adder or majority cells, then the final carry-propagate adder
   * - C2
     - beam
     - ``u_xform.coefficient`` into the same product registers
     - 404 (101 a beam)
     - 376
     - +26.92
     - -64.08
     - 14 to 23
     - The same multiplier, entered from the coefficient side
   * - C3
     - adaptation
     - ``u_xform.coefficient`` into the product registers
     - 95
     - 76
     - +28.45
     - -62.55
     - 13 to 20
     - The same multiplier in the adaptation engine
   * - C4
     - adaptation
     - ``u_xform.operand`` into the product registers
     - 120
     - 104
     - +32.70
     - -58.30
     - 13 to 22
     - As C3
   * - C5
     - top
     - ``u_err_energy.operand`` into ``u_err_energy.square`` (``fde_err_energy``)
     - 11
     - 8
     - +61.71
     - -29.29
     - 15 to 17
     - The 16-bit squarer in one cycle, 87% of its delay in RVT cells
   * - C6
     - beam
     - ``fde_cmul`` product registers into the rounded sums (``shifted_im``)
     - 8
     - 4
     - +83.77
     - -7.23
     - 17 to 19
     - Carry chain of the 31-bit sum of two products and the rounding constant, launched by
       an RVT product flop with 126 ps from clock to output
   * - C7
     - beam
     - ``u_xform.token`` (stage, direction and index of token 3) into ``u_xform.coefficient``
     - 36
     - 16
     - +86.50
     - -4.50
     - 16 to 18
     - The twiddle of ``fde_xform_twiddle``: exponent adder, quarter-wave table, quadrant
       swap and 16-bit conditional negation, then the coefficient mux, with up to 45 ps of
       wire from the token register
   * - C8
     - beam
     - ``u_xform.lane`` into ``u_xform.operand``
     - 8
     - 4
     - +87.39
     - -3.61
     - 14
     - ``fde_butterfly``: four-input sum with the rounding bit, scaling and saturation, then
       the second-pass operand mux
   * - C9
     - top
     - ``u_handshake.dst_request`` into ``u_handshake.response_data``
     - 1
     - 0
     - +91.71
     - +0.71
     - 13
     - Register read address decode into the read mux of ``fde_regs``, mostly cells of the
       1.1 ECO (error-energy readout), with 150 ps in three BUFx3 on the address and decode
   * - C10
     - top
     - ``g_framer[1].u_framer.lock_phase`` into ``out_i``
     - 2
     - 0
     - +99.48
     - +8.48
     - 16
     - Phase compare into the slot load select, then four buffers in a row (233 ps) that take
       the select to the output bits
   * - C11
     - top
     - ``u_err_energy.square`` into ``u_err_energy.sum``
     - 1
     - 0
     - +99.75
     - +8.75
     - 14
     - Carry chain of the 39-bit window accumulator

No listed path crosses a partition boundary, and none starts or ends at an SRAM, so no class
rests on the SRAMs' typical-only timing views. Wires take 3 to 27 ps of a path, except in C7
(22 to 45 ps). The worst path of the list is the same in all four beams. From the flat report
at 0.909 ns, with lines left out where marked::

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                          390.0  390.0   clock network delay (propagated)
                  26.0    0.0  390.0 ^ u_beam2/u_xform.operand[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1    2.3   39.3   72.9  462.9 v u_beam2/u_xform.operand[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      19   22.0   79.4   38.1  501.0 ^ u_beam2/_25101_/Y (INVx4_ASAP7_75t_L)
    ...
       1    1.7   26.8   78.0  800.7 v u_beam2/_32276_/Y (AO222x2_ASAP7_75t_R)
       2    2.0   88.5   54.1  854.8 ^ u_beam2/_32277_/CON (FAx1_ASAP7_75t_R)
    ...
       1    0.6   23.6   36.5 1291.8 ^ u_beam2/_32398_/Y (XOR2x1_ASAP7_75t_R)
                  23.6    0.0 1291.8 ^ u_beam2/u_xform.g_lane[1].u_cmul.im_re[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
                        -35.8 1226.7   library setup time
    ...
                               -65.1   slack (VIOLATED)

The worst 50 at 0.909 ns
------------------------

The 50 worst endpoints at 0.909 ns (-65.09 to -58.18 ps) are all in the product stage of
``fde_cmul``: 39 in C1, 8 in C2, 2 in C3 and 1 in C4. They are twelve beam paths, each in all
four beams, and two paths of the adaptation engine. Their structure:

- 16 to 21 logic levels (median 19), inside one partition, with 5 to 11 ps of wire.
- Launch flops are LVT (37) or SLVT (13) scan flops with 46 to 87 ps from clock to output.
  Every capture flop is an RVT ``SDFHx1``, with 20 to 37 ps of setup.
- Of the logic delay, 57% is in RVT cells, 29% in LVT and 14% in SLVT. The partitions use 5.6%
  and 6.1% SLVT cells against the limit of 25%.
- On average 297 ps go to the logic ahead of the first full-adder or majority cell (the
  partial-product selection, five to ten levels), 217 ps to the adder cells and 308 ps to the
  logic after the last one (the final adder).
- The capture clock arrives 0.7 to 17.5 ps earlier than the launch clock, after reconvergence.

The stages on both sides of the product registers are on the list too (C6, C7 and C8, at
-7.23, -4.50 and -3.61 ps at 0.909 ns), so useful skew or retiming around the product stage
has no slack to borrow until those are fixed as well.

Next above the threshold
------------------------

A wider run at 1.0 ns (``SLACK_BELOW_PS=200``, 4,075 endpoints) shows what comes next. The
first SRAM path is the beam's input ring read (``fde_sram_128x64`` in ``fde_beam_ring``) into
the engine's ``load_data_q`` at +113.59 ps, or +22.6 ps at 0.909 ns, 300 endpoints. Then come
the tap accumulator of ``fde_adapt_taps`` (+114.37 ps) and the adaptation engine's twiddle
(+116.13 ps). The bank permutation into the lane registers, which the engine's RTL marks
as its planned critical path, stays above +200 ps.

Commands
--------

``PNR`` is the layout tool as the make include in ``tools/`` names it, and ``LAYOUT`` is a
folder with release 1.1's routed levels (``fde_beam``, ``fde_adapt`` and ``fde_top``, each with
``final.v`` and ``final.spef``). Each run loads all scenes as the flat timing check does, takes
about 25 s and repeats its worst slack (+25.91 and -65.09 ps)::

    for run in 1g0:101 1g1:10; do
      GRADE=${run%:*} SLACK_BELOW_PS=${run#*:} OUT=build/endpoints/${run%:*} LAYOUT=$LAYOUT \
        $PNR -exit -no_init -no_splash -threads 4 flow/endpoint_classes.tcl
    done
    python3 flow/endpoint_classes.py build/endpoints/1g0/endpoints_1g0.txt \
      build/endpoints/1g1/endpoints_1g1.txt --source "release 1.1 routed layouts (4fe3182)" \
      --endpoints runs/timing-1g1-start-endpoints.txt

The script writes each run's full path report (``endpoints_GRADE.rpt``, 4.3 MB) and a list
with one line per endpoint that also holds the cells of its worst path and their delays
(``endpoints_GRADE.txt``, 514 kB). Neither is kept here. ``timing-1g1-start-endpoints.txt``
(156 kB) joins the two lists with each endpoint's class, both slacks, its startpoint, levels,
path delay and wire delay. The class table and the summary of the worst 50 are the Python
script's printout.

Not checked
-----------

Crosstalk is not computed, only kept as the 10 ps margin. Each level's own timing against its
port budgets at the new grade (659 ps outside each partition port) was not run here, as the
flat run times every boundary path in whole and none is near the list. Hold does not depend on
the period and was not looked at beyond the flat figures above.
