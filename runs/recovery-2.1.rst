Release 2.1: SRAM clock gating and area recovery
================================================

Release 2.1 gates each SRAM clock to the cycles in which the macro is accessed and cuts
the partitions' cell area back to the utilization that sized their outlines, on the
outline, pins and port timing of release 2.0.1. This record gives the measurements that
the RTL change after the freeze rests on, then the runs that decided the implementation.

Measurements
------------

The figures below were taken from release 2.0.1 (commit dfc756c): its sign-off runs at
both grades, its RTL in simulation, and its synthesized netlists. All power figures are
Liberty power at TT on the workload, and the SRAM views charge a fixed energy on every
clock edge, so every SRAM figure here is an estimate that rests on the kit's abstract
SRAM model.

Power of release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~

We read the sign-off runs of release 2.0.1 at both grades with a new script::

    python3 checks/power_table.py SIGNOFF/{fde_beam,fde_adapt,fde_top,fde_beam_1g1,fde_adapt_1g1,fde_top_1g1}

where ``SIGNOFF`` is the release's sign-off folder. The script reads ``report.json``
and ``power/instances.tsv`` of each run and stops with an error if either file, or any
of the figures below, is missing.

=============  ======  ========  =========  =======  =====  ==========  =============  ======
Run            power   internal  switching  leakage  clock  sequential  combinational  macro
=============  ======  ========  =========  =======  =====  ==========  =============  ======
fde_beam       46.89   40.61     4.57       1.71     1.54   3.75        4.74           36.86
fde_adapt      47.39   43.18     2.37       1.83     2.32   4.29        1.26           39.52
fde_top        245.76  8.97      1.60       0.26     1.69   2.76        0.72           240.58
fde_beam_1g1   51.35   44.63     5.02       1.71     1.69   4.12        5.20           40.34
fde_adapt_1g1  51.89   47.45     2.61       1.83     2.55   4.72        1.38           43.25
fde_top_1g1    269.16  9.85      1.75       0.26     1.86   3.03        0.79           263.49
=============  ======  ========  =========  =======  =====  ==========  =============  ======

The SRAMs, summed by macro from each run's ``power/instances.tsv``:

=============  ===============  =====  ========  =======
Run            Macro            Count  Total mW  mW each
=============  ===============  =====  ========  =======
fde_beam       fakeram7_64x28   8      22.737    2.8421
fde_beam       fakeram7_128x64  5      14.124    2.8248
fde_adapt      fakeram7_64x28   8      22.597    2.8247
fde_adapt      fakeram7_128x64  1      2.825     2.8246
fde_adapt      fakeram7_256x34  4      11.278    2.8194
fde_adapt      fakeram_256x128  1      2.822     2.8216
fde_top        fakeram_256x64   2      5.652     2.8261
fde_beam_1g1   fakeram7_64x28   8      24.884    3.1104
fde_beam_1g1   fakeram7_128x64  5      15.457    3.0914
fde_adapt_1g1  fakeram7_64x28   8      24.730    3.0913
fde_adapt_1g1  fakeram7_128x64  1      3.091     3.0912
fde_adapt_1g1  fakeram7_256x34  4      12.342    3.0855
fde_adapt_1g1  fakeram_256x128  1      3.088     3.0879
fde_top_1g1    fakeram_256x64   2      6.186     3.0928
=============  ===============  =====  ========  =======

Each macro draws 2.82 to 2.85 mW at 1.0 GHz and 3.09 to 3.12 mW at 1.1 GHz. That is
the view's 2.69 pJ a cycle plus 0.129 mW of leakage (2.819 and 3.088 mW), and the
up to 0.03 mW above it is switching on the data pins.

The top's run counts each hardened partition with the power of that partition's own
run. Its ``instances.tsv`` lists ``u_beam0`` to ``u_beam3`` and ``u_adapt`` with no
power, and the report notes that each ``fde_beam`` counts with 46.89 mW (51.35 mW at
1.1 GHz) and ``fde_adapt`` with 47.39 mW (51.89 mW). The top's internal, switching and
leakage figures cover its own cells only, while its macro figure holds the five
partitions and the two reference-delay SRAMs (234.93 + 5.65 = 240.58 mW at 1.0 GHz).
The parts add up to the report's figure at both grades (1.0 GHz, then 1.1 GHz):

==============================  =====  =======  =======
Part                            Count  mW each  mW
==============================  =====  =======  =======
own instances (instances.tsv)   1      10.827   10.827
fde_beam (fde_beam power_mw)    4      46.886   187.543
fde_adapt (fde_adapt power_mw)  1      47.390   47.390
sum                                             245.759
report power_mw                                 245.759
==============================  =====  =======  =======

==================================  =====  =======  =======
Part                                Count  mW each  mW
==================================  =====  =======  =======
own instances (instances.tsv)       1      11.859   11.859
fde_beam (fde_beam_1g1 power_mw)    4      51.353   205.412
fde_adapt (fde_adapt_1g1 power_mw)  1      51.893   51.893
sum                                                 269.165
report power_mw                                     269.165
==================================  =====  =======  =======

So the 68 SRAMs draw 192.6 mW of the 245.8 mW at 1.0 GHz (78.4%) and 210.8 of the
269.2 mW at 1.1 GHz (78.3%). Logic, registers and the clock tree draw 53.1 and
58.4 mW. This agrees with the plan's 192 / 210 mW and 54 / 59 mW.

The 1.1 GHz runs measured the bench's clock at 0.910 ns, not 0.909 ns (the activity
log gives ``SIGNOFF clock clk 0.910000``, and 47,941 cycles took 43,626 ns). The 1 ps
time step rounds the half period of 454.5 ps, so the 1.1 GHz figures are taken at
1.099 GHz. The check allows 1%, and the difference is about 0.1% of the SRAM clock
power.

SRAM duty on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~

A probe is bound into each SRAM wrapper (``tests/duty/``). It counts the rising edges
of the wrapper's ``clk``, ahead of the new clock gate, and the edges at which the
macro's chip enable (``ce_in``, the wrapper's ``enable``) is high. A second probe in
``fde_top`` marks the first edge at which INIT_DONE (``frame_run``) is high, and from
then on the counts are also kept apart. The bench is built in Verilator as the
``sim`` target builds it, with the probe files added and nothing under ``tb/``
changed::

    make sram-duty

It runs ``+test=workload +period_ns=1.0 +hclk_period_ns=2.0`` and the same at
0.909 ns, checks that each run passes, and writes ``build/duty/sram_duty_1g0.txt``
and ``sram_duty_1g1.txt``.

Sign-off's power run sets no window (``[power]`` in ``signoff/fde_beam.toml`` gives
only the workload, and the activity run has no ``so_from_ns`` or ``so_to_ns``), so
its activity covers the whole run from time 0, reset and initialization included. The
main figures below are counted the same way, over all 47,934 cycles at 1.0 ns.
INIT_DONE rises at cycle 304. Counted from there, no class moves by more than about
half a point. The largest moves are the beam's working banks (66.59% against 66.17%)
and the channel estimates (2.02% against 2.54%), 256 of whose accesses fall in
initialization. The estimate below uses the whole run, as sign-off does. Note that
the beam's ring, output and weight memories are enabled in every cycle of the reset
as well, because the initialization's write enable is set by the reset itself and
writes word 0 until the reset ends.

============================  ======  ==============  ===========  =================  =============  ======
Memory                        Macros  Duty range %    Mean duty %  Mean after init %  First enabled  Plan %
============================  ======  ==============  ===========  =================  =============  ======
beam input and overlap ring   8       14.80 to 14.93  14.87        14.60              2              15
beam output                   4       24.99 to 24.99  24.99        24.79              2              25
beam weights                  4       17.45 to 17.71  17.58        17.33              2              19
beam capture                  4       2.67 to 2.94    2.80         2.82               1433           4
beam working banks            32      66.10 to 66.24  66.17        66.59              310            67
adaptation error block        1       8.01 to 8.01    8.01         8.06               3565           12.5
adaptation channel estimates  1       2.54 to 2.54    2.54         2.02               46             4
adaptation weight sets        4       0.68 to 0.95    0.81         0.68               46             2
adaptation working banks      8       16.22 to 16.82  16.52        16.63              31978          50
top reference delay           2       5.61 to 6.61    6.11         6.15               312            6
============================  ======  ==============  ===========  =================  =============  ======

At 0.909 ns the classes come out the same to 0.02 points:

============================  ======  ==============  ===========  =================  =============  ======
Memory                        Macros  Duty range %    Mean duty %  Mean after init %  First enabled  Plan %
============================  ======  ==============  ===========  =================  =============  ======
beam input and overlap ring   8       14.81 to 14.94  14.88        14.61              2              15
beam output                   4       25.00 to 25.00  25.00        24.79              2              25
beam weights                  4       17.45 to 17.72  17.59        17.33              2              19
beam capture                  4       2.67 to 2.94    2.80         2.82               1437           4
beam working banks            32      66.10 to 66.24  66.17        66.59              314            67
adaptation error block        1       8.01 to 8.01    8.01         8.06               3569           12.5
adaptation channel estimates  1       2.54 to 2.54    2.54         2.02               50             4
adaptation weight sets        4       0.68 to 0.95    0.81         0.68               50             2
adaptation working banks      8       16.23 to 16.82  16.52        16.63              31982          50
top reference delay           2       5.61 to 6.61    6.11         6.15               316            6
============================  ======  ==============  ===========  =================  =============  ======

The beam's memories and the top's reference delay match the plan within 2 points. The
beam weights run at 17.6% against the plan's 19%, and the capture at 2.8% against 4%.
The adaptation partition's memories are well below the plan, because the workload
keeps its engine idle for most of the run. Its working banks are first enabled at
cycle 31,978, and from there to the end they run at 48.7% (bank set 0) and 50.9% (bank
set 1), as the plan expects. Averaged over the whole run they give 16.5%. The first
weight update of the run comes 33,099 cycles after the first output. The error block
(8.0%), channel estimates (2.5%) and weight sets (0.7 to 1.0%) are also below the
plan's 12.5%, 4% and 2%.

Each instance, with its first and last enabled cycle, is in ``runs/sram-duty-1g0.txt`` and
``runs/sram-duty-1g1.txt``, written by ``make sram-duty``.

Estimated saving
~~~~~~~~~~~~~~~~

Each macro's view charges 2.69 pJ a cycle whether or not it is enabled, plus 0.129 mW
of leakage. Gated, a macro is charged only in its enabled cycles. From the measured
duty, the script gives (``tests/duty/duty_table.py``, called by ``make sram-duty``
with the grade's clock and release 2.0.1's block power):

At 1.0 GHz:

============================  ======  ==========  ========  ========
Memory                        Macros  Ungated mW  Gated mW  Saved mW
============================  ======  ==========  ========  ========
beam input and overlap ring   8       22.55       4.23      18.32
beam output                   4       11.28       3.20      8.07
beam weights                  4       11.28       2.41      8.87
beam capture                  4       11.28       0.82      10.46
beam working banks            32      90.21       61.09     29.12
adaptation error block        1       2.82        0.34      2.47
adaptation channel estimates  1       2.82        0.20      2.62
adaptation weight sets        4       11.28       0.60      10.67
adaptation working banks      8       22.55       4.59      17.96
top reference delay           2       5.64        0.59      5.05
working banks, both engines   40      112.76      65.68     47.08
all SRAMs                     68      191.69      78.07     113.62
============================  ======  ==========  ========  ========

At 1 GHz against 245.8 mW: gating the macros outside the working banks saves 66.5 mW
(27.1%), gating all 68 saves 113.6 mW (46.2%), leaving 132.2 mW.

At 1.1 GHz:

============================  ======  ==========  ========  ========
Memory                        Macros  Ungated mW  Gated mW  Saved mW
============================  ======  ==========  ========  ========
beam input and overlap ring   8       24.70       4.55      20.15
beam output                   4       12.35       3.47      8.88
beam weights                  4       12.35       2.60      9.75
beam capture                  4       12.35       0.85      11.50
beam working banks            32      98.82       66.78     32.04
adaptation error block        1       3.09        0.37      2.72
adaptation channel estimates  1       3.09        0.20      2.88
adaptation weight sets        4       12.35       0.61      11.74
adaptation working banks      8       24.70       4.94      19.76
top reference delay           2       6.18        0.62      5.56
working banks, both engines   40      123.52      71.72     51.80
all SRAMs                     68      209.98      85.00     124.99
============================  ======  ==========  ========  ========

At 1.1 GHz against 269.2 mW: gating the macros outside the working banks saves 73.2 mW
(27.2%), gating all 68 saves 125.0 mW (46.4%), leaving 144.2 mW.

Both grades clear the 30% target (172.0 / 188.4 mW) with room to spare on this
workload, before the gates' own power. About 3 points of the saving (7.2 and 7.9 mW)
come from the adaptation banks' long idle stretch on this workload. With those banks
at the plan's 50%, gating all 68 macros saves 106.4 mW at 1.0 GHz (43.3%) and 117.1 mW
at 1.1 GHz (43.5%), close to the plan's 43%. Gating only the 28 macros outside the
working banks saves 27.1% and 27.2%, in line with the plan's 27%, and would miss the
target.

The gates' own power was not estimated. For scale, the 13 ``clkbuf_sram`` buffers
(BUFx12f) that the gates replace draw 0.018 mW each in the beam run at 1.0 GHz.

Cell area by unit
~~~~~~~~~~~~~~~~~

Release 1.1 (commit 4fe3182) was cloned and synthesized again for both partitions at
1.0 ns::

    git clone REPOSITORY r11
    git -C r11 checkout 4fe3182
    make -C r11 synth-fde_beam synth-fde_adapt

The synthesis script's thread count was set to four for this run, which does not
change the netlist. Release 2.0.1's netlists at 0.909 ns were taken from its own
build. The partitions' RTL is the same in both
releases (2.0 changed only files of the top), so the whole difference comes from
the period and the constraints of the grade.

``checks/area_by_unit.py`` reads a netlist and the Liberty areas of the kit's SS
libraries, and groups the area by unit (the first level of the instance path) and by
threshold voltage, with flops apart from logic and the SRAMs listed apart. Synthesis
keeps the unit path only in the names of registers, clock gates and macros, and gives
the combinational cells made-up names. The script therefore counts a combinational
cell in the units whose registers, macros or output ports its output reaches through
other combinational cells, and splits its area equally between them. The top-level
port registers of each partition fall under ``(top)``, and logic that only reaches
output ports under ``(ports)``. With ``R11`` and ``R201`` the two builds::

    python3 checks/area_by_unit.py R11/fde_beam/synth/fde_beam.v R201/fde_beam/synth/fde_beam.v
    python3 checks/area_by_unit.py --within u_xform --depth 2 --fold R11/... R201/...
    python3 checks/area_by_unit.py --within u_xform.g_lane --depth 3 --fold --by-register R11/... R201/...

The totals agree with synthesis's own report less the SRAMs' Liberty area (beam
2,605.2 and 2,810.4 um2, adaptation 3,210.3 and 3,489.5 um2).

Synthesis maps to LVT and RVT only, so neither release has SLVT cells before the
layout:

=========  ================  =========  =========  =========  =========  ======
Partition  Release           Logic LVT  Logic RVT  Flops LVT  Flops RVT  Total
=========  ================  =========  =========  =========  =========  ======
fde_beam   1.1 (1.0 ns)      793.8      1059.8     106.6      645.0      2605.2
fde_beam   2.0.1 (0.909 ns)  1135.2     923.4      121.9      629.9      2810.4
fde_adapt  1.1 (1.0 ns)      816.0      1307.4     117.3      969.6      3210.3
fde_adapt  2.0.1 (0.909 ns)  1226.0     1177.1     133.1      953.3      3489.5
=========  ================  =========  =========  =========  =========  ======

Beam partition, 1.1 at 1.0 ns against 2.0.1 at 0.909 ns (um2):

=========  ======  ======  ======  =======  =======  ========  =======  =======  ========
Unit       Before  After   Change  logic L  logic R  logic SL  flops L  flops R  flops SL
=========  ======  ======  ======  =======  =======  ========  =======  =======  ========
u_xform    2158.9  2360.5  +201.5  +336.1   -134.7   +0.0      +14.7    -14.6    +0.0
u_capture  93.8    96.5    +2.7    +2.7     +0.0     +0.0      +0.0     +0.0     +0.0
(ports)    2.8     3.5     +0.7    +0.7     +0.0     +0.0      +0.0     +0.0     +0.0
u_out      134.8   135.3   +0.5    +1.2     -0.7     +0.0      +0.0     +0.0     +0.0
u_seq      13.9    14.3    +0.4    +0.2     +0.3     +0.0      +0.0     +0.0     +0.0
u_init     4.5     4.6     +0.1    -0.1     +0.1     +0.0      +0.3     -0.3     +0.0
(top)      34.4    34.3    -0.2    -0.2     +0.0     +0.0      +0.3     -0.3     +0.0
u_ring     34.8    34.4    -0.3    +0.6     -0.9     +0.0      +0.0     +0.0     +0.0
u_weights  127.4   127.0   -0.4    +0.1     -0.5     +0.0      +0.0     +0.0     +0.0
total      2605.2  2810.4  +205.1  +341.4   -136.4   +0.0      +15.3    -15.2    +0.0
=========  ======  ======  ======  =======  =======  ========  =======  =======  ========

Adaptation partition (um2):

============  ======  ======  ======  =======  =======  ========  =======  =======  ========
Unit          Before  After   Change  logic L  logic R  logic SL  flops L  flops R  flops SL
============  ======  ======  ======  =======  =======  ========  =======  =======  ========
u_xform       2135.1  2408.7  +273.6  +394.3   -120.2   +0.0      +11.8    -12.2    +0.0
u_accumulate  400.8   406.1   +5.3    +16.6    -11.3    +0.0      +3.5     -3.5     +0.0
u_chan        203.7   204.1   +0.5    -1.3     +1.7     +0.0      +0.0     +0.0     +0.0
u_seq         32.4    32.6    +0.2    +0.3     -0.0     +0.0      -0.1     +0.0     +0.0
u_send        97.7    97.8    +0.1    -0.2     +0.3     +0.0      +0.3     -0.3     +0.0
u_init        5.8     5.9     +0.1    +0.1     -0.1     +0.0      +0.0     +0.0     +0.0
u_taps0       0.5     0.5     +0.0    +0.1     -0.1     +0.0      +0.0     +0.0     +0.0
u_taps2       0.5     0.5     +0.0    +0.1     -0.1     +0.0      +0.0     +0.0     +0.0
u_taps3       0.5     0.5     +0.0    +0.1     -0.1     +0.0      +0.0     +0.0     +0.0
u_taps1       0.5     0.5     +0.0    +0.1     -0.1     +0.0      +0.0     +0.0     +0.0
u_chan_mem    3.3     3.3     +0.0    +0.0     +0.0     +0.0      +0.0     +0.0     +0.0
u_error_mem   1.7     1.7     +0.0    +0.0     +0.0     +0.0      +0.0     +0.0     +0.0
(ports)       4.8     4.8     -0.1    -0.1     +0.0     +0.0      +0.0     +0.0     +0.0
(top)         75.5    75.4    -0.1    -0.1     -0.0     +0.0      +0.3     -0.3     +0.0
u_spectrum    124.9   124.8   -0.2    +0.1     -0.3     +0.0      +0.0     +0.0     +0.0
u_error       122.8   122.5   -0.2    +0.0     -0.2     +0.0      +0.0     +0.0     +0.0
total         3210.3  3489.5  +279.2  +410.1   -130.3   +0.0      +15.8    -16.4    +0.0
============  ======  ======  ======  =======  =======  ========  =======  =======  ========

The growth is 205.1 um2 in the beam and 279.2 um2 in the adaptation partition. The
transform engine (``u_xform``) takes 201.5 and 273.6 of it, and every other unit moves
by less than 6 um2. Inside the engine, logic moved from RVT to LVT (about 135 and 120
um2 of RVT replaced by 336 and 394 um2 of LVT), and flops moved the same way at equal
area.

The transform engine, by module (lanes summed, um2). The ``u_bank_*`` rows are the
logic in front of each working bank. Beam first:

========================  ======  ======  ======  =======  =======  ========  =======  =======  ========
Unit                      Before  After   Change  logic L  logic R  logic SL  flops L  flops R  flops SL
========================  ======  ======  ======  =======  =======  ========  =======  =======  ========
u_xform.g_lane[*].u_cmul  1381.2  1565.1  +183.9  +302.3   -118.5   +0.0      +0.0     +0.0     +0.0
u_xform                   647.5   657.1   +9.6    +28.8    -19.3    +0.0      +14.7    -14.6    +0.0
u_xform.u_bank_s1_b0      16.7    17.9    +1.3    +0.8     +0.5     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s0_b0      16.7    18.0    +1.2    +0.8     +0.4     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s1_b1      15.7    16.9    +1.2    +0.5     +0.7     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s0_b1      15.8    16.9    +1.2    +0.4     +0.8     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s0_b3      15.8    16.9    +1.1    +0.5     +0.6     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s1_b3      15.7    16.9    +1.1    +0.7     +0.4     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s1_b2      16.7    17.1    +0.5    +0.7     -0.2     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s0_b2      16.7    17.1    +0.4    +0.6     -0.1     +0.0      +0.0     +0.0     +0.0
u_xform.u_delay_gate      0.5     0.5     +0.0    +0.0     +0.0     +0.0      +0.0     +0.0     +0.0
total                     2158.9  2360.5  +201.5  +336.1   -134.7   +0.0      +14.7    -14.6    +0.0
========================  ======  ======  ======  =======  =======  ========  =======  =======  ========

========================  ======  ======  ======  =======  =======  ========  =======  =======  ========
Unit                      Before  After   Change  logic L  logic R  logic SL  flops L  flops R  flops SL
========================  ======  ======  ======  =======  =======  ========  =======  =======  ========
u_xform.g_lane[*].u_cmul  1346.0  1605.1  +259.1  +355.3   -96.2    +0.0      -0.3     +0.3     +0.0
u_xform                   659.4   666.2   +6.7    +33.5    -26.3    +0.0      +12.1    -12.5    +0.0
u_xform.u_bank_s1_b3      15.7    16.9    +1.2    +0.4     +0.8     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s0_b3      15.7    16.9    +1.1    +0.6     +0.6     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s0_b1      15.8    16.8    +1.0    +0.4     +0.6     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s1_b1      15.8    16.8    +1.0    +0.3     +0.7     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s0_b0      16.5    17.4    +1.0    +1.0     -0.0     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s1_b0      16.5    17.4    +0.9    +1.1     -0.2     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s0_b2      16.6    17.4    +0.8    +1.0     -0.2     +0.0      +0.0     +0.0     +0.0
u_xform.u_bank_s1_b2      16.6    17.4    +0.8    +0.8     -0.0     +0.0      +0.0     +0.0     +0.0
u_xform.u_delay_gate      0.5     0.5     +0.0    +0.0     -0.0     +0.0      +0.0     +0.0     +0.0
total                     2135.1  2408.7  +273.6  +394.3   -120.2   +0.0      +11.8    -12.2    +0.0
========================  ======  ======  ======  =======  =======  ========  =======  =======  ========

The four complex multipliers (``g_lane[*].u_cmul``) account for 183.9 um2 of the
beam's growth and 259.1 um2 of the adaptation partition's. By the register that each
cone ends in, nearly all of it is in the four partial products (``re_re``, ``re_im``,
``im_re``, ``im_im``), which hold the multiplier arrays' results, with 177.6 and 254.8
um2. The rounding sum (``shifted_re``, ``shifted_im``) grew by 6.7 and 4.3 um2, and
the output register ``product`` not at all. Counted by register, a cell that reaches
several registers of one multiplier is split between them, so the multipliers total
184.4 um2 in the beam here against 183.9 by module. Beam first, then the adaptation
partition:

===================================  ======  ======  ======  =======  =======  ========  =======  =======  ========
Unit                                 Before  After   Change  logic L  logic R  logic SL  flops L  flops R  flops SL
===================================  ======  ======  ======  =======  =======  ========  =======  =======  ========
u_xform.g_lane[*].u_cmul.im_im       298.0   355.5   +57.4   +87.3    -29.9    +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.re_im       299.4   351.8   +52.4   +85.2    -32.8    +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.im_re       305.2   341.4   +36.2   +72.7    -36.5    +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.re_re       307.0   338.6   +31.6   +53.4    -21.8    +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.shifted_re  65.9    69.6    +3.7    +3.1     +0.6     +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.shifted_im  67.3    70.3    +3.0    +1.2     +1.8     +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.product     39.9    39.9    +0.0    -0.0     +0.0     +0.0      +0.0     +0.0     +0.0
total                                1382.8  1567.2  +184.4  +302.9   -118.5   +0.0      +0.0     +0.0     +0.0
===================================  ======  ======  ======  =======  =======  ========  =======  =======  ========

===================================  ======  ======  ======  =======  =======  ========  =======  =======  ========
Unit                                 Before  After   Change  logic L  logic R  logic SL  flops L  flops R  flops SL
===================================  ======  ======  ======  =======  =======  ========  =======  =======  ========
u_xform.g_lane[*].u_cmul.re_re       287.5   354.7   +67.1   +111.5   -44.3    +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.im_re       290.0   354.3   +64.3   +99.2    -34.9    +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.im_im       296.6   360.0   +63.5   +74.6    -11.1    +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.re_im       297.5   357.4   +59.9   +70.6    -10.7    +0.0      -0.3     +0.3     +0.0
u_xform.g_lane[*].u_cmul.shifted_re  65.2    68.8    +3.5    +2.1     +1.4     +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.shifted_im  69.2    70.0    +0.8    -2.7     +3.5     +0.0      +0.0     +0.0     +0.0
u_xform.g_lane[*].u_cmul.product     39.9    39.9    +0.0    +0.0     +0.0     +0.0      +0.0     +0.0     +0.0
total                                1346.0  1605.1  +259.1  +355.3   -96.2    +0.0      -0.3     +0.3     +0.0
===================================  ======  ======  ======  =======  =======  ========  =======  =======  ========

The cell area to recover is therefore in the multiplier arrays of the product stage,
where synthesis at 0.909 ns chose faster and larger structures in LVT. The rest of
each partition is within a few um2 of release 1.1.

The plan gives the adaptation partition's growth as 273 um2. That figure is the cut
from 3,820 to 3,547 um2 that the 52.4% floorplan figure asks for, and the synthesized
growth is 279.2 um2. For the beam the two coincide (205 um2).

What was not run
~~~~~~~~~~~~~~~~

No layout, sign-off or power run was made for these figures. The power is release
2.0.1's sign-off power, and the saving is an estimate from simulated duty and the
view's per-cycle energy. It leaves out the clock gates, their enable logic and any
hold buffers. The duty was measured on the RTL, not on a netlist, with the new clock
gates in the wrappers. Only the workload run was probed, so the duty of the other
bench runs is unknown. The area figures are from synthesis, not from the floorplan,
where scan flops and taps add to them.

SRAM read data behind the clock gates
-------------------------------------

In release 2.1 each SRAM wrapper clocks its macro through ``fde_clock_gate``,
which passes only the rising edges that close a cycle with the chip enable on.
The memory view makes the read data unknown after an edge without the chip
enable. A gated macro gets no such edge, so its read data stays as the last
access left it. The two behave alike at every port only if no unit uses read
data in a cycle that follows a cycle without access to that macro. We read
every unit that reads one of the 68 macros to confirm this, and backed the
reading with four-state runs of the testbench in which every macro is clocked
in every cycle, as in release 2.0.1.

For each memory we noted who drives the chip enable, write enable and address,
which register takes the read data, and the condition under which it does.
A read is safe when that condition is the access strobe of the same macro,
delayed by exactly one register, with nothing that can hold it back.

Readers
~~~~~~~

Instance paths are below ``fde_top``. ``u_beamN`` stands for each of the four
beam partitions, so each beam row covers four sets of macros.

.. list-table::
   :header-rows: 1
   :widths: 18 9 22 33 18

   * - Memory
     - Macro
     - Access driven by
     - Read data taken by
     - Verdict
   * - ``u_beamN.u_ring.gen_ram[0]`` and ``[1]``, input and overlap ring
       (8 macros)
     - ``fakeram7_128x64``
     - ``fde_beam_ring``: ``ram_ce`` is ``init_write``, the stream write
       slot or ``load_read`` of the block loader, from ``load_run`` and the
       local cycle
     - The rounded samples go without a register into the engine's load port,
       and ``fde_xform`` registers them in ``load_data_q``. The load is valid
       (``load_valid`` is ``read_done``) only in the cycle after
       ``load_read``, which enables both memories.
     - safe
   * - ``u_beamN.u_xform.u_bank_s0_b0`` to ``u_bank_s1_b3``, working banks
       (32 macros)
     - ``fakeram7_64x28``
     - ``fde_xform``: ``bank_ce`` is ``read_enable`` (token 1 of the
       butterfly pipeline), ``write_enable`` or ``load_enable``
     - The lane register ``lane`` loads ``lane_next`` in every cycle.
       ``lane_next`` masks each bank's read data with ``lane_select``,
       registered from the same terms as ``read_enable`` in the access
       cycle, so only banks read in the previous cycle reach it.
     - safe
   * - ``u_beamN.u_weights.u_ram``, weights (4 macros)
     - ``fakeram7_128x64``
     - ``fde_beam_weights``: ``init_write``, ``wt_valid`` from the input
       register, ``read_run`` from the local cycle
     - ``word`` when ``read_done``, which is ``read_run`` of the previous
       cycle. Lanes and ``coef_a`` follow from registers.
     - safe
   * - ``u_beamN.u_capture.u_ram``, captured spectrum (4 macros)
     - ``fakeram7_128x64``
     - ``fde_beam_capture``: ``capture_write`` during a captured block,
       ``sp_read`` from the partition's input register ``sp_rd_q``
     - ``sp_data`` when ``read_done``, which is ``sp_read`` of the previous
       cycle. The adaptation partition receives only copies of that
       register.
     - safe
   * - ``u_beamN.u_out.u_ram``, output ring (4 macros)
     - ``fakeram7_128x64``
     - ``fde_beam_out``: ``init_write``, ``write_low``, ``write_mid``,
       ``write_top`` and ``stream_read`` from the local cycle
     - ``bout_i``, ``bout_q`` and ``odd_sample`` when ``read_delay[0]``,
       which is ``stream_read`` of the previous cycle. The odd sample leaves
       four cycles later from ``odd_sample``, not from the memory.
     - safe
   * - ``u_adapt.u_xform.u_bank_s0_b0`` to ``u_bank_s1_b3`` (8 macros)
     - ``fakeram7_64x28``
     - ``fde_xform``, as in the beam
     - ``lane``, as in the beam
     - safe
   * - ``u_adapt.u_error_mem``, error block (1 macro)
     - ``fakeram7_128x64``
     - ``fde_adapt_error``: registered pins ``mem_ce``, ``mem_we`` and
       ``mem_addr`` from ``write_request`` and ``read_request``
     - ``read_word`` when ``read_data_valid``, which is ``mem_ce & ~mem_we``
       of the previous cycle
     - safe
   * - ``u_adapt.u_chan_mem``, channel estimates (1 macro)
     - ``fakeram_256x128``
     - ``fde_adapt_chan``: registered pins from ``read_request``,
       ``write_request`` and ``init_write``
     - ``word`` when ``read_data_valid``, which is ``mem_ce & ~mem_we`` of
       the previous cycle. ``coef_b`` follows from ``word``.
     - safe
   * - ``u_adapt.u_taps0`` to ``u_taps3``, weight sets (4 macros)
     - ``fakeram7_256x34``
     - ``fde_adapt_taps``: registered ``mem_ce``, one-hot on the update's
       ``beam`` (all four during initialization, with writes only), shared
       ``mem_we``, ``mem_addr`` and ``mem_wdata``
     - ``read_word``, and ``acc64`` for tap 64, from ``mem_rdata[beam]``
       when ``read_data_valid``, which is ``|mem_ce & ~mem_we`` of the
       previous cycle. ``fde_adapt_seq`` sets ``beam`` only when an update
       starts, so the selected macro is the one that was read.
     - safe
   * - ``u_refdelay.g_ram[0]`` and ``[1]``, reference delay (2 macros)
     - ``fakeram_256x64``
     - ``fde_refdelay``: registered ``ram_ce`` per bank from
       ``write_request`` and ``rd_request`` of ``fde_capture``
     - ``word`` from ``ram_rdata[ready_bank]`` when ``read_ready``, which is
       ``rd_request`` two cycles earlier, the cycle after ``ram_ce``.
       ``ready_bank`` follows the bank whose ``ram_ce`` was set.
     - safe

Units without a read of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other units named in the plan touch no SRAM read data. ``fde_adapt_spectrum``
reads the capture memories through the ``sp_`` ports, and its data comes
through ``sp_data`` in the beam, ``adapt_sp_data`` in the top and
``sp_data_q`` in the adaptation partition, all registers that copy the
capture's output register. ``fde_adapt_coef`` converts those held values.
``fde_adapt_send`` takes the engine's products, which leave from the
multiplier and delay registers. ``fde_adapt_seq`` and ``fde_beam_seq`` give
the schedules and ``beam``. In the top, ``fde_regs`` answers ``CH_DATA`` from
its own copy of the written data (``ch_data``) and ``ERR_ENERGY`` from the
registers of ``fde_err_energy``, so no register read reaches an SRAM.

Findings
~~~~~~~~

No unit uses SRAM read data in a cycle after a cycle without access. Every
reader takes the data in the cycle right after its access, under a strobe that
is the access strobe delayed by one register, and none of them holds a read
across a stall. The beam has no stalls. The adaptation sequencer holds before
the send stage, but that stops only its counter, while the engine's pipeline
and the memory sequences run on. This confirms the
specification's statement for every unit, including those that the review of
release 2.1 did not read (error, spectrum, send and sequencer units of the
adaptation partition, the beam sequencer and the top's registers).

Two registers load SRAM data in every cycle and rely on a mask:

- ``lane`` in ``fde_xform`` masks each bank before the register, with
  ``lane_select``.
- ``load_data_q`` in the beam's engine takes the ring's rounded read data in
  every cycle and is masked after the register, by ``load_valid_q``.

Behind the gates these registers hold earlier data where release 2.0.1 held
unknown data. Neither value is ever used, so no port sees a difference. A
change that used either register without its mask would be a hazard.

In scan shift the chip enables are held off and the gates are open, so the
macros see the same edges as in release 2.0.1.

One fault was found in the testbench, which is locked. ``fde_tb`` loads its
vectors at time zero, in the same time step as the initial blocks of
``fde_tb_source``, ``fde_tb_sink`` and ``fde_tb_txchain`` that clear the
tables which the load fills. Verilator runs those blocks first. The four-state
simulator runs them last, so every scenario ran without stimulus and without
expected outputs and reported 0 of 11,882 outputs compared. The four-state runs
below load the same vectors again at the end of time zero. The bench is locked in
this release, so the race stays in it and is listed among the open items.

Does the bench notice unknown data? The output comparison uses ``!==``, so an
unknown sample fails wherever a run compares outputs with the model. It does
not fail in the runs that compare a pass with an earlier pass (``reset``,
``reset_random``), where an unknown sample in both passes matches, nor where a
valid is unknown, since the sink then takes no sample. In the four-state
simulator the bench also goes on to ``BENCH PASS`` after an ``$error``, so a
run counts as passed only when the simulator exits 0. A monitor, bound into the
design without changes to the bench, covers these gaps. At each of the 68
macros it checks, at the register that takes the read data, that the macro had
its chip enable in the previous cycle and that the data is known. It also
checks that every valid beam output is known once the partitions are out of
reset.

Checks
~~~~~~

``make sim-xread`` copies ``rtl/`` and clocks every macro from ``clk`` in
every cycle, then runs design.json's twelve runs and the workload at both
grades' clocks in four states, with the monitor. ``make sim-xread-fault``
runs the workload on the same copy with one reader moved a cycle late, and
must fail. ``make sim-gate-fault`` runs the workload in Verilator on the gated
RTL with the gate of beam 0's output memory opening one cycle after its chip
enable, and must fail.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Run
     - Time
     - Result
   * - ``sim-xread``, all 14 runs
     - 10.6 s
     - pass. Each run checked all 68 macros, between 32,936 reads
       (``reset_sweep``) and 1,149,348 (``energy``), with no read after a
       cycle without access and no unknown read data. 47,612 valid outputs
       of the workload known. Each run took 0.3 to 1.5 s, compile included.
   * - ``sim-xread-fault``, tap 64 accumulator one cycle late
     - 1.1 s
     - fails as required. The weights of beam 3's first update are unknown,
       the monitor flags unknown bank data in the engines, and the bench
       reports output 8,448 of beam 3 as ``I X Q X``. The same patch on the
       gated RTL passes ``workload`` and ``energy`` in Verilator, which
       shows that the two-state bench cannot see this hazard.
   * - ``sim-gate-fault``
     - 42 s build, 0.1 s run
     - fails as required, at output 384 of beam 0 (block 2, sample 0):
       ``I 0 Q 0`` where the model gives ``I 0 Q 8``.
   * - ``make sim`` on the gated RTL
     - 5.3 s
     - pass, all 14 runs
   * - the monitor on the gated RTL, workload
     - 0.8 s
     - 632,578 reads at 68 macros, none after a cycle without access

Not checked
~~~~~~~~~~~

The four-state runs start every run from reset and do not draw a random start
state. ``reset_random`` draws different reset times in the four-state
simulator than in Verilator (it ended at cycle 37,286 against 32,438), so the
two runs cover different reset points. Scan shift and capture were not
simulated for this audit.

Area recovery
-------------

The measurements put nearly all of the growth at 0.909 ns in the complex multipliers'
partial-product registers, while the rest of each partition moves by less than 30 um2 with
the period, so mapping the rest for area cannot cover a cut of 213 um2 (beam) and 284 um2
(adaptation) at the floorplan. Two changes together reach the targets, and neither does
alone.

- ``fde_cmul`` forms both products and the rounding constant in one sum and registers only
  the 17 bits above the shift (``shifted_re``, ``shifted_im``). The saturated result is now
  a register (``result``) and ``product`` follows it, so the result and the product appear
  in the same cycles as before and the half-rate second pass takes its operand from the
  same cycle. A multiplier holds 90 registers instead of 182. ``fde_adapt_taps`` forms the
  gradient-times-step product in one cycle (``scaled``) ahead of ``product``, in place of
  four registered partial products, and holds 68 registers instead of 178. The latency of
  each stage, and so every port-visible cycle and the schedules' spare cycles (Design
  review, DR-31 and DR-32), are unchanged.
- Synthesis aims at 96% of the period instead of 90%. At 90% the multipliers' adder trees
  were built from XOR and majority cells in place of full adders. The layout's repair
  after placement and after the tree brings the paths back to the period.

Each figure at the floorplan is ``make check-floorplan``'s utilization rule run on the
floorplan database (cells, taps and macros over the core), and at placement the same rule
on the placed database, as ``make check-floorplan`` runs it. "Before" is release 2.1's RTL
with the SRAM clock gates and release 2.0.1's multipliers and synthesis setting.

.. list-table::
   :header-rows: 1

   * - Partition and figure
     - Before
     - After
     - Target
   * - beam, utilization at the floorplan (cells and taps)
     - 54.2% (3,053 um2)
     - 51.4% (2,765 um2)
     - 52.1% (2,840 um2)
   * - beam, at placement
     - 54.4%
     - 51.8%
     -
   * - beam, routed (flow's final report)
     - 55.3%
     - 52.7%
     -
   * - adaptation, utilization at the floorplan (cells and taps)
     - 54.4% (3,831 um2)
     - 51.8% (3,463 um2)
     - 52.4% (3,547 um2)
   * - adaptation, at placement
     - 54.7%
     - 52.2%
     -
   * - adaptation, routed
     - 55.5%
     - 53.1%
     -
   * - beam synthesized cells, registers
     - 21,060, 2,572
     - 19,165, 2,204
     -
   * - adaptation synthesized cells, registers
     - 25,588, 3,718
     - 22,924, 3,240
     -

Synthesized cell area by unit (``checks/area_by_unit.py``, SRAMs apart, um2). Only the
transform engine and the tap accumulator move:

.. list-table::
   :header-rows: 1

   * - Unit
     - Beam before
     - Beam after
     - Adaptation before
     - Adaptation after
   * - ``u_xform`` (four ``fde_cmul`` in it)
     - 2,360.3
     - 2,106.9
     - 2,414.2
     - 2,148.9
   * - ``u_accumulate`` (``fde_adapt_taps``)
     -
     -
     - 407.0
     - 339.2
   * - every other unit
     - 454.7
     - 446.6
     - 676.8
     - 676.7
   * - total
     - 2,815.0
     - 2,553.5
     - 3,498.0
     - 3,164.8

The layout closes as before. Each level alone in its flow's final report, then flat over
both levels with extracted parasitics (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - beam setup at SS (1.1 GHz), hold at FF, alone
     - +13.5 ps, +8.1 ps
     - +12.6 ps, +8.2 ps
   * - adaptation setup at SS, hold at FF, alone
     - +18.1 ps, +5.3 ps
     - +23.6 ps, +6.9 ps
   * - flat setup at SS at 1.1 GHz, hold at SS and FF
     - +27.6 ps, +24.6 ps, +5.3 ps
     - +33.5 ps, +21.9 ps, +7.2 ps
   * - flat skew and insertion at SS
     - 41.2 ps, 329.0 ps
     - 39.1 ps, 341.5 ps
   * - SLVT share of cells, beam and adaptation, routed
     - 13.2%, 8.4%
     - 16.1%, 10.0%

The placed netlist of each partition is proved equal to the new RTL with scan held off. A
side-by-side simulation of the old and the new ``fde_cmul`` and ``fde_adapt_taps`` over
2,000,000 random cycles with resets found no difference (the bench was written for this
change and is not kept), and the locked testbench passes all its runs on the new RTL.

Attempts that did not reach the targets, each at placement (cells and taps of beam and
adaptation, um2, against 2,860 and 3,591 at placement for the floorplan targets):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Beam
     - Adaptation
     - Why not
   * - synthesis effort raised to its maximum, or four seeded tries
     - 3,073
     - 3,875
     - the same netlist as before
   * - synthesis for area, aim 90%
     - 3,045
     -
     - misses
   * - aim 96% on release 2.0.1's multipliers
     - 2,968
     - 3,718
     - misses
   * - the new multiplier at aim 90%
     - 3,008
     - 3,762
     - misses
   * - the new multiplier without the tap change, aim 96%
     -
     - 3,587
     - misses in the adaptation partition
   * - SLVT allowed in synthesis, aim 90%
     - 2,674
     - 3,401
     - meets, but SLVT was already 14.5% and 20.7% at placement, and SLVT leaks most

A neighbouring aim moves the result by up to 45 um2 either way (aims 93% to 100% gave 2,737
to 2,886 um2 in the beam), so the margin of 75 and 84 um2 at the floorplan is not large.
Synthesis for area at an aim of 95% gave 74 and 89 um2 more margin for 15 to 20 ps less
slack at placement, and was not taken. Synthesis has no aim of its own for a module, so
the one aim sets the multipliers' sizing.

SRAM clock gates in the layout
------------------------------

The first layout with the gated wrappers stopped nowhere, since the clock-tree stage now
takes each gate's clock pin off the net while the tree is built (Design review, DR-39) and
afterwards resizes the gate, places it at the macro's clock pin and feeds it from the net
that feeds the nearest leaf buffer. The stage's log names each gate's feed:

::

   u_capture.u_ram.u_ram clocked through u_capture.u_ram.u_gate.u_icg from clknet_3_7__f_clk, leaf 7.8 um away
   u_out.u_ram.u_ram clocked through u_out.u_ram.u_gate.u_icg from clknet_3_8__f_clk, leaf 15.3 um away

The gate is resized to ``ICGx8DC`` (LVT). Into the 25 fF pin it takes 34 ps at SS and 19 ps
at FF, where the ``BUFx12f`` that it replaces took 33 and 18 ps, so it stands in for the leaf
stage without a change of the feed point (DR-40). ``ICGx4`` (56 ps at SS) or an ``ICGx1``
driving the old buffer (59 ps) would have needed a feed one tree level earlier. The clock
report after the tree (``reports/cts.clock.rpt`` of each level) lists every SRAM clock pin;
the extremes, as offsets from the flops' mean arrival:

.. list-table::
   :header-rows: 1

   * - Level
     - SRAMs
     - SS: flops' mean, SRAM offsets
     - FF: flops' mean, SRAM offsets
     - Skew SS / FF over flops and SRAMs
   * - ``fde_beam``
     - 13
     - 348.5 ps, +1.6 to +11.6 ps
     - 277.9 ps, -1.8 to +8.0 ps
     - 18.4 / 16.9 ps
   * - ``fde_adapt``
     - 14
     - 340.0 ps, +6.6 to +22.7 ps
     - 264.0 ps, +1.6 to +12.5 ps
     - 27.7 / 21.6 ps
   * - ``fde_top``
     - 2
     - 320.8 ps, +8.2 and +14.8 ps
     - 197.9 ps, +1.8 and +12.1 ps
     - 41.9 / 35.1 ps

On the routed layouts flat timing over both levels gives a skew of 39.1 ps at SS and 29.5 ps
at FF and an insertion delay of 341.5 ps, within 100 ps and 595 ps. The enable paths, timed
as clock-gating checks at every corner in both modes, keep at least 126 ps at SS at 1.1 GHz
(adaptation partition; 201 ps in the beam, 554 ps at the top), so no chip enable was moved
into a register. The worst hold into an SRAM input at FF is +8.8 ps in the beam (a ring
memory's ``we_in``), +8.6 ps in the adaptation partition and +14.2 ps at the top, each level
alone. ``make sram-gates`` finds every SRAM clock pin driven by its own gate, at most 2.7 um
(beam), 3.2 um (adaptation) and 1.4 um (top) from the pin.

Power and IR drop
-----------------

Sign-off's power and IR runs of this layout, at TT on the workload with ``hclk`` at 2.0 ns.
The "added" column is the specification's estimate that the drop analysis adds to each
SRAM (``power.macro_mw``), and the Liberty figure is sign-off's less that addition. The top's
figure holds each partition's own run.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off power
     - Added
     - Liberty power
     - Release 2.0.1
     - Drop
   * - ``fde_beam``
     - 41.52 mW
     - 13.90 mW
     - 27.62 mW
     - 46.89 mW
     - 0.469%
   * - ``fde_adapt``
     - 27.98 mW
     - 15.40 mW
     - 12.58 mW
     - 47.39 mW
     - 0.226%
   * - ``fde_top`` (block)
     - 202.79 mW
     - 74.00 mW
     - 128.79 mW
     - 245.76 mW
     - 0.659%
   * - ``fde_beam_1g1``
     - 45.47 mW
     - 15.29 mW
     - 30.18 mW
     - 51.35 mW
     - 0.514%
   * - ``fde_adapt_1g1``
     - 30.57 mW
     - 16.94 mW
     - 13.63 mW
     - 51.89 mW
     - 0.246%
   * - ``fde_top_1g1`` (block)
     - 222.02 mW
     - 81.40 mW
     - 140.62 mW
     - 269.17 mW
     - 0.724%

The block draws 47.6% less at 1.0 GHz and 47.8% less at 1.1 GHz than release 2.0.1, against
the target of 30% (172.0 and 188.4 mW). The measured duty predicted 46.2% and 46.4% from the
SRAMs alone, and the area recovery and the smaller flop count add the rest. The top's own
cells and its two reference-delay SRAMs draw 5.7 mW of Liberty power, against 10.8 mW. With
the estimates added, the top's drop plus the worst partition's is 1.128% at 1.0 GHz and
1.238% at 1.1 GHz, against 2.5%.
