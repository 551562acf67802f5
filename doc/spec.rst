Kadina-FDE specification
========================

Kadina-FDE is the four-beam frequency-domain pre-equalizer of a satellite
gateway modulator. It filters four 16-bit I/Q streams at a quarter of the
sample clock by overlap-save with per-bin complex weights, and adapts those
weights by constrained frequency-domain block LMS from a loop-back capture of
the transmit chain. It runs on one sample clock (``clk``) at 1.0 GHz (250 MS/s
a beam), with an AHB-Lite register port on a 500 MHz fabric clock (``hclk``).
The chip carries four of these blocks for 16 beams, in a column beside its beam
router, which abuts each block on its west side.

The block is built as four hardened beam partitions (``fde_beam``, instances
``u_beam0`` to ``u_beam3``), one adaptation partition (``fde_adapt``,
``u_adapt``) and the top (``fde_top``). The reference model in ``model/`` is
bit-exact to the RTL and is the definition wherever this text is terse.

The RTL is frozen at the commit that the README names. From then on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded in runs/. Release 3.0 keeps the function of release 2.2.1 and lays every level out
again on a portrait outline of at most 72,000 um2, 0.6212 to 0.6289 times as wide as high.
With the partitions at no more than 52% and channels of at most 12 um it comes to 209.52 by
334.80 um (see Floorplan). Every stream is on the west edge, in the beam router's order
(``flow/west_pin_order.txt``), and the integration notes list the pins.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - beam partition
     - ``fde_beam``
     - ``u_beam0`` to ``u_beam3``
     - 21,000
     - 8 x 64x28 working banks, 5 x 128x64 (ring low, ring high, output,
       weights, capture)
   * - adaptation partition
     - ``fde_adapt``
     - ``u_adapt``
     - 23,000
     - 8 x 64x28 working banks, 4 x 256x34 tap sets, 256x128 channel
       estimates, 128x64 error block
   * - top
     - ``fde_top``
     -
     - 9,000
     - 2 x 256x64 reference delay

The planned counts were estimates. At ``COEF_W`` 16 the levels come to the following logic
cells (taps and fill left out). Placed counts include the scan flops, the scan-enable tree
and placement repair; final counts add the clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed
     - Final
   * - ``fde_beam``
     - 21,000
     - 19,043
     - 19,628
     - 20,525
   * - ``fde_adapt``
     - 23,000
     - 22,895
     - 23,667
     - 25,016
   * - ``fde_top`` (own logic)
     - 9,000
     - 6,128
     - 7,278
     - 8,788
   * - block, four beams
     - 116,000
     - 105,195
     - 109,457
     - 115,904
   * - ``fde_top`` of release 1.1
     - 9,000
     - 7,269
     -
     - 10,350
   * - block of release 1.1
     - 116,000
     - 106,336
     -
     - 117,466

The block as placed is 5.6% below the plan, the top's own logic a fifth below, and the
final block within 0.1% of it. No logic is added to reach a size. The error energy readout
of release 1.1 adds about 1,140 synthesized cells to the top (its squarer, 39-bit
accumulator and four 32-bit registers), and the ECO that brings it into the routed top adds
1,733 cells and removes 171, so the final block is 1.3% above the plan. The 1.1 top is not
placed on its own, so it has no placed count.

Every SRAM is single-port with a registered read: an access with ``ce`` high
at edge *t* reads the old word at *t* and shows it on ``rdata`` until the next
access. A write does not pass its data to ``rdata``. The wrappers
(``fde_sram_64x28``, ``fde_sram_128x64``, ``fde_sram_256x34``,
``fde_sram_256x128``, ``fde_sram_256x64``) hold the chip enable off while
``scan_en`` is 1. ``rdata`` is used only in the cycle after a read.

SRAM clock gating
-----------------

From release 2.1 each wrapper clocks its macro through its own clock gate
(``fde_clock_gate``, an integrated clock gate with ``scan_en`` on its test pin).
The gate's enable is the macro's chip enable, so the gate passes exactly the
rising edges at which the macro is accessed, and the macro sees the same edges
with ``ce`` high as an ungated one. A cycle without access gives the macro no
edge, and ``rdata`` then keeps the last read word where the memory view would
make it unknown. No unit registers ``rdata`` in such a cycle, since every read is
taken only in the cycle after its access. ``make sim-xread`` checks this in four
states on every macro. In ``shift`` the gates are open and the chip enables are
held off. The chip enable comes from reset registers, so no SRAM clock is unknown
once ``rst_n`` has been released (``make xreset``).

The enable budget follows from the clock tree. At layout each gate is a strong LVT
gate (``ICGx8DC``) placed beside its macro's clock pin and fed from the net that
feeds the nearest leaf buffer, so it takes that buffer's place and the macro is
clocked with the registers around it. The gate's own clock therefore arrives one
leaf buffer (35 to 40 ps at SS) ahead of the register edge, and the gate's setup
at SS (about 95 ps) comes on top of that lead. A chip enable must settle about
135 ps before the register edge, plus the clock uncertainty. The worst enable path
of release 2.1 has 126 ps to spare at SS at 1.1 GHz, in the adaptation partition. A chip enable that settled
late would be moved one cycle earlier into a register, since every access
schedule is known a cycle ahead. No timing exception covers an enable path.

On the workload each macro has its chip enable on in the following share of the
cycles (``make sram-duty``, whole run at 1.0 GHz; the 1.1 GHz run gives the same to
0.02 points):

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Cycles with the chip enable on
   * - beam input and overlap ring
     - 2 a beam
     - 14.8 to 14.9%
   * - beam output
     - 1 a beam
     - 25.0%
   * - beam weights
     - 1 a beam
     - 17.5 to 17.7%
   * - beam capture
     - 1 a beam
     - 2.7 to 2.9%
   * - beam working banks
     - 8 a beam
     - 66.1 to 66.2%
   * - adaptation error block
     - 1
     - 8.0%
   * - adaptation channel estimates
     - 1
     - 2.5%
   * - adaptation weight sets
     - 4
     - 0.7 to 1.0%
   * - adaptation working banks
     - 8
     - 16.2 to 16.8% (49 to 51% once updates run)
   * - top reference delay
     - 2
     - 5.6 to 6.6%

The adaptation engine idles until the first update, 32,000 cycles into the
workload, which keeps its banks' average well below the 50% that they run at
during updates.

Spare cells and revision field
------------------------------

Every level carries spare cells in its base layers, so that a later fix can be made in the
metal layers alone. They stand in islands of 21 cells in two rows, 4.644 x 0.54 um
(2.51 um2), all RVT at the smallest size that the flow allows:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in an ECO
   * - ``SDFHx1``
     - 2
     - a register, on the clock tree already
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - any small gate
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - inversion, or a delay (an inverter pair keeps the function)
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - a 2:1 multiplexer, with an inverter
   * - ``XOR2x1``
     - 1
     - a parity or compare bit
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - a constant; the tie-low also holds the island's unused inputs

The plan counted 20 cells in this list; it holds 21, and the area of 2.51 um2 is that of
the 21. Every input of the combinational spares is on the island's tie-low net and every
output is open. These cells and both tie cells are ``dont_touch``, so that no optimizer
removes or resizes them. The two spare flops have D, SI and SE on the tie-low net and their
clock pin on the ungated ``clk`` net. They are created with the other spares, after global
placement and before the clock tree, and are not kept, so the tree builder balances them
like any other sink. A spare flop's clock is therefore live, and sign-off finds every
register constrained. They join no scan chain.

An island stands in the rows of standard cells only, at least 5 um from the pin edge of any
SRAM, outside every SRAM keep-out and feed site, and never in a channel narrower than the
island. Islands are spread so that every row site lies within 30 um of an island's centre.
Each level's settings give the islands as target points, and the placement stage moves each
to the nearest spot that keeps these rules:

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Where
   * - beam
     - 16
     - one in the stream gap at the west end, three around the ring memories and the output
       memory, three down the engine channel, eight in the open bands between the memory
       groups, and one between the weight and capture memories
   * - adaptation
     - 19
     - one in the error stream's gap, two down the tap channel, two beside the error memory,
       three down the engine channel, four around the bank columns, four down the west side of
       the channel-estimate memory, which keep the rows east of it within reach, two more in
       the open rows, and one by the east pins
   * - top
     - 32
     - two in the east channel by the AHB slave and the registers and eight more down it, one
       in the west strip beside each beam's stream pins and five more down it, one each beside
       the error formation and the reference delay, three more over the top core (one at the
       adaptation partition's west edge), and four along each of the two plain channels

The layout lists every island with its cells in ``build/LEVEL/reports/spare_islands.txt``.
``make spares`` holds the placed and final layouts of each level to these rules.

Revision field. ``ID`` reads ``{16'h4644, COEF_W, revision}``. The revision was 8'h02 in release
2.2 and is 8'h03 from release 2.2.1. Each of its eight bits is the output of its own tie cell in
``fde_revision`` (instance ``u_ahb.u_revision``), which synthesis and every stage of the layout
keep, and the read logic takes the eight nets as inputs. The tie cells are placed beside the
islands nearest the read logic, in the east channel, and every island holds a tie cell of each
polarity. A metal-only fix changes the revision by moving the loads of a bit's net from its own
tie cell to the island's spare tie cell of the other polarity. The project's simulations use
models of the two kit cells (``model/cells/``).

Release 2.2.1 was the first change made with the spares, a metal-only ECO of the landscape
top. It added the relock stop (Kadina-FDE interface, Relock stop) to the register file and
moved revision bit 0 to a spare tie-high cell, with ``RELOCK_STOP`` on a spare flop outside
every scan chain. Release 3.0 folds that change into ``rtl/``. ``RELOCK_STOP`` is an ordinary
register of ``fde_regs`` on a scan chain like its neighbours, the revision stays 8'h03, and
every spare of every level is unused.

Number formats
--------------

The coefficient width ``COEF_W`` is 16. The plan had 14; at 14 the first
synthesis gave 15,911 cells for a beam and 19,337 for the adaptation
partition, and 16 brings them nearest the planned 21,000 and 23,000 (see the
run records). Throughput and the schedule do not depend on it.

All values are two's complement. A complex value is stored with I in the
upper half of its field and Q in the lower half.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Scale
     - Where
   * - sample
     - 16
     - full scale 1.0 = 2^15
     - ports, ring, output memory, reference delay, error
   * - working
     - 14 (``DATA_W``)
     - integer
     - working banks, butterfly, capture
   * - coefficient
     - ``COEF_W`` (16; 12 to 16 accepted)
     - 1.0 = 2^(``COEF_W``-2), range [-2, 2)
     - twiddles, weights, channel estimates, conj(X) operand
   * - 16-bit coefficient field
     - 16
     - 1.0 = 2^14
     - weight memory, channel-estimate table, capture memory
   * - tap accumulator
     - 17 (``ACC_W``)
     - 1.0 = 2^15
     - tap sets

Rounding is always round half up, ``(v + 2^(s-1)) >> s`` with an arithmetic
shift, and every narrowing saturates to the target width. A 16-bit
coefficient field becomes a coefficient by ``round(f / 2^(16-COEF_W))``
(saturated) for ``COEF_W`` below 16, and unchanged at 16. A coefficient is
written to a 16-bit field as ``c << (16-COEF_W)``, so the top ``COEF_W`` bits
carry it and the rest are zero. The conjugate of a coefficient is
``(re, sat(-im))``.

The complex product of a working value *x* and a coefficient *c* is
``sat14(round((x_re*c_re - x_im*c_im) / 2^(COEF_W-2)))`` for I and
``sat14(round((x_re*c_im + x_im*c_re) / 2^(COEF_W-2)))`` for Q, rounded once
after the sum. A product with an exact 1, -1, j or -j returns its operand, so
trivial twiddles need no bypass.

Transform engine
----------------

``fde_xform`` is shared by both partitions. It computes a 256-point transform
in four radix-4 decimation-in-frequency stages, one butterfly a cycle (or one
every two cycles at half rate), on eight 64x28 working banks in two sets of
four. A stage reads one set and writes its results to the other.

Point *n* has base-4 digits ``d3 d2 d1 d0``. Its bank is
``(d3+d2+d1+d0) mod 4`` and its address is ``n mod 64``. Stage *s* (0 to 3)
works on digit ``p = 3-s``: butterfly *i* (0 to 63) takes the four points that
share every other digit, in the order of ``d_p`` = 0 to 3, and these always
lie in four different banks.

With inputs ``x0`` to ``x3``, the forward butterfly computes
``a = x0+x2``, ``b = x0-x2``, ``c = x1+x3``, ``d = x1-x3``, then
``y0 = a+c``, ``y1 = b-j*d``, ``y2 = a-c`` and ``y3 = b+j*d``. The inverse
swaps ``y1`` and ``y3``. When the stage scales, each ``y_k`` is rounded by
one bit, and it is then saturated to 14 bits. Output ``y_k`` is multiplied by
the twiddle ``W^(k*r*4^s)``, where ``W = exp(-j*2*pi/256)`` forward
(conjugated for the inverse) and *r* is the point index below digit *p*, and
is written to the point whose digit *p* is *k*. In the last stage *r* is 0,
so every twiddle is 1.

Twiddles come from a quarter-wave table of ``cos(2*pi*k/256)`` for *k* = 0 to
64 at 16 bits (1.0 = 2^14, generated by ``model/twiddle.py``), rounded to
``COEF_W`` like a 16-bit coefficient field.

After a forward transform, point *n* holds bin ``rev4(n)``, the base-4 digit
reversal of *n*. The inverse transform takes its input in that order by
running the same stages on logical point *m* stored at physical point
``rev4(m)``. The digit sum, and so the bank, is the same for *m* and
``rev4(m)``, so the butterflies stay free of bank conflicts, and the output
sample *t* lands at physical point *t*. Logical digit *p* is physical digit
``3-p``, so inverse stage *s* varies physical digit *s*.

Within a stage, butterfly *i* (0 to 63) is the physical point index with the
varying physical digit removed, the higher digits above the lower, and
butterflies run in the order of *i*. Lane *k* of butterfly *i* is the point
whose varying digit is *k*. In the last forward stage butterfly *i* therefore
holds points ``4i`` to ``4i+3`` (bins ``rev3(i) + 64k``), and in the last
inverse stage it holds time samples ``i + 64k``.

In the last stage the four multipliers are free of twiddles. There they form
the per-bin products from coefficients supplied by the partition:

- beam forward stage 3: ``X * W`` (one product a bin);
- adaptation forward stage 3 on the error: ``(E * conj(X)) * conj(H)``
  (two products a bin, the second on the rounded result of the first).

The last stage then runs at half rate, one butterfly every two cycles, so
that the partition's 64-bit memories deliver or take two bins a cycle.

Stage scaling:

.. list-table::
   :header-rows: 1

   * - Transform
     - Input
     - Scaled stages
     - Result
   * - beam forward
     - ``x14 = sat14(round(x16 / 4))``
     - all four
     - ``X = DFT(x14) / 16``
   * - beam inverse
     - ``X * W``
     - all four
     - ``y14 = IDFT(X*W) / 16``, output ``y16 = y14 * 4``
   * - error forward
     - ``e14 = sat14(round(e16 / 4))`` at points 64 to 255, zero below
     - all four
     - ``E``
   * - gradient inverse
     - ``G = (E * conj(X)) * conj(H)``
     - ``GRAD_SCALE`` mask in ``fde_pkg``
     - ``g``
   * - taps forward
     - ``sat14(round(acc / 8))`` at points 0 to 64, zero above
     - none
     - weights, 14-bit with 1.0 = 2^12

Engine timing. A stage is started by ``cmd_start``, and every time below
counts from the cycle in which it is sampled. Butterfly *i* is read from the
banks at *i* + 2 (full rate) or 2 *i* + 2 (half rate). Each multiplier has
three register stages (the rounded sums of the products, the saturated result,
the output register), so a full-rate result is written six cycles after its
read and a half-rate one nine cycles after. A stage takes 72 cycles at full
rate and 136 at half rate, and the next ``cmd_start`` may come then, since its
first read still follows the last write. ``busy`` is high from the cycle after
``cmd_start`` to the stage's last write or export. The last stage exports the
scaled butterfly outputs on ``pre_*`` at ``XFORM_PRE_LATENCY`` (5) and the
results on ``out_*`` at ``XFORM_OUT_LATENCY`` (11), plus *i* or 2 *i*; other
stages export nothing. The product coefficients of butterfly *i* are sampled
at ``XFORM_COEF_A_LATENCY`` (4) and ``XFORM_COEF_B_LATENCY`` (7) plus 2 *i*.
Two products force half rate. The second product of a butterfly takes the
first from the saturation stage, in the multiplier's free cycle between two
first products. The load port is registered, so a load is written one cycle
after it is presented, and loads presented up to the ``cmd_start`` cycle are
seen by that stage.

Beam partition
--------------

Each block period of 768 cycles (counted by the partition's local cycle
counter *c*, cleared by ``frm_block``) the beam receives 192 framed samples at
*c* = 0, 4, 8, and so on. The input ring (two 128x64 memories, 512 samples,
two samples a word, sample *s* in memory ``s[7]`` at address
``{s[8], s[6:1]}`` and lane ``s[0]``) takes a word every eight cycles.

.. list-table::
   :header-rows: 1

   * - Local cycles
     - Work
   * - 0 to 135
     - load block *b* into set A (four samples a cycle, giving way to ring
       writes), while the last inverse stage of block *b*-1 reads set B and
       writes the output memory
   * - 136 to 351
     - forward stages 0 to 2
   * - 352 to 487
     - forward stage 3 at half rate, times the weights, ``X`` into the capture
       memory when the block is captured
   * - 488 to 703
     - inverse stages 0 to 2
   * - 704 to 767
     - idle

The block holds samples ``[192b-64, 192b+192)`` of the ring: 64 old and 192
new. The kept output samples are points 64 to 255 of the inverse transform.
The output memory is a ring of 128 words, two samples a word: block *b*'s
output word *v* (samples ``2v`` and ``2v+1``) lies at address
``(96*b + v) mod 128``. The streamer reads one word every eight cycles and
presents one sample every four cycles, so the output rate equals the input
rate and output timing never depends on the input.

The weight memory holds 256 weights, two a word in point order (word *w*
holds points ``2w`` and ``2w+1``, the lower point in bits 63:32). It is read
only between local cycles ``BEAM_WEIGHT_BUSY_FIRST`` (352) and
``BEAM_WEIGHT_BUSY_LAST`` (479). Weight words from ``wt_`` are written at any other
time, so every block uses one complete weight set. The capture memory holds
``X`` in the same layout, with each 14-bit part left-justified in 16 bits.

Latency. Sample *j* of block *b* leaves the beam's ``bout_`` register
``2*768 + BEAM_OUT_LOCAL`` cycles after it entered the ``bin_`` register. The
exact figure from ``bin<b>_*`` pins to ``bout<b>_*`` pins, port registers
included, is ``LATENCY_CYCLES`` (1,558 cycles with the constants of
``fde_pkg``) plus the stream's phase offset of 0 to 3 cycles (see Timing).

In the first block period after initialization the last inverse stage has no
block to finish, so its output-memory writes are suppressed and the streamer
sends the zeros of initialization. In the second period it finishes block -1,
whose ring samples are all zero.

Adaptation
----------

Capture rotation. Global block *g* counts block periods from the start of the
frame, which follows initialization. Beam *b* is captured at the blocks with
``g mod 8 = 2b``. The top records that block's 192 framed input samples (those that arrive
in period *g*) into the reference delay, and the beam keeps the spectrum
``X`` of that same block, which it computes in period *g* + 1, in its capture
memory.

Capture window. Let the first output sample of captured block *g* leave the
``bout`` port register at cycle *T*. The window is the 192 framed loop-back
samples that start ``ALIGN`` samples after the first loop-back slot at or
after *T*. Windows therefore open exactly 1,536 cycles apart whatever
``ALIGN`` is. ``ALIGN`` is taken when the capture starts. ``lpbk_sel``
names the beam whose window is next or open. At the end of every window,
cancelled or not, it moves to the beam after the capture whose window most
recently opened or was dropped, which in steady operation is the next beam in
the rotation. The rotation visits every beam whether or not its adaptation
is enabled (see Timing for the case of an ``ALIGN`` write).

Error. For each window sample *i*, ``e_i = sat16(d_i - z_i)`` for I and Q,
where ``d_i`` is the recorded input sample *i* of the captured block and
``z_i`` the framed loop-back sample. The top streams it on ``err_``.

Update. The update of beam *b* starts when its window closes:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - load the 192 error samples at points 64 to 255, two a cycle
     - 96
   * - forward stages 0 to 2
     - 216
   * - forward stage 3 at half rate, times ``conj(X)`` read from the beam and
       ``conj(H)`` from the channel-estimate table
     - 136
   * - inverse stages 0 to 2
     - 216
   * - inverse stage 3 at half rate. For taps 0 to 64,
       ``acc = sat17(acc + round(g * step / 2^STEP_FRAC))`` in the beam's tap
       set, and ``sat14(round(acc/8))`` is written to the point. Points 65 to
       255 are written as zero.
     - 136
   * - forward stages 0 to 2 on the taps
     - 216
   * - wait for the beam's free window, then forward stage 3 at half rate,
       sending two weights a cycle on ``wt_``
     - up to 255, then 141

The weights of the update of captured block *g* are first used to filter
block *g* + 3 + floor((841 + 4 ``ALIGN``) / 768): *g* + 4 up to ``ALIGN`` 173,
*g* + 5 up to 365 and *g* + 6 above.

Bit *s* of ``GRAD_SCALE`` (``4'b1100``) makes inverse stage *s* of the
gradient divide by two, so only the last two stages scale. With fewer scaled
stages the gradient saturates on the first updates at -12 dBFS, and with more
it loses resolution near convergence. ``STEP_FRAC`` is 14.

Step range. ``STEP`` is unsigned, 0 to 65535, and 0 freezes the taps. Each
tap moves by ``step * 2^-17`` times the block's error and input correlation,
with samples normalized to full scale. With the workload's input (16-QAM at
one symbol a sample, -12 dBFS) and transmit chain (0.9 x [1, (0.12 + 0.05j)
j^b, -0.04] for beam *b*), a loop gain of 1 is a step of about 13,500, the loop
diverges above about 17,400, and 1024 (loop gain 0.08) converges in about 65
updates to -60.5 dB of residual error. The loop gain of a bin grows with that
bin's input power, so these figures hold for an input spread evenly over the
band. An input that puts its power into fewer bins needs a step lowered in
proportion: with a chain of gain 1 and the block's update cadence, a comb of 40
tones over 80% of the band at -12 dBFS diverges at 9,000, where white noise at
-12 dBFS stays bounded at 12,000 (``runs/step-range-3.1.1.txt``). One
accumulator LSB is 2^-15 of unity,
so the smallest positive gradient value that moves a tap at step *s* is
``ceil(2^13 / s)`` (8 at a step of 1024, 79 at 105, 1 from 8192 upward), and
rounding half up makes a negative one need ``floor(2^13 / s) + 1`` (9 at
1024, 2 at 8192). At large steps this gives a slight positive bias, which the
loop corrects like any other error. Below about 512 the correction that the accumulator can hold is
coarser than the residual error, and the error floor rises (-49 dB at 105).
These figures come from the reference model (``model/scenario.py``), not
from the RTL.

Signal range. Levels in this specification are complex rms relative to full
scale, so -12 dBFS is an rms of 0.25 (8,192 in 16 bits). The forward
transform divides by 16 and keeps the transform's coherent gain, so a signal
that fills the band at -12 dBFS leaves headroom in every bin, while a
narrowband one does not: a tone clips above -24 dBFS, and a -12 dBFS signal
that fills a quarter of the band clips to about -31 dB of error. The block is
specified for inputs that fill at least 60% of the band at -12 dBFS or
below. The gradient's first-stage values reach full scale when the loop's
error at tap 0 exceeds about 0.17 of unity (a chain phase error of about 10
degrees, or a gain error of 2 dB); larger errors still converge, more slowly,
and software should set the channel estimate's phase before it enables a
beam.

The accumulators hold the 65 time-domain taps, so rounding never builds up
outside them and the filter stays within the 65 taps that overlap-save
allows. Each new weight is ``sat(round(W14 * 2^(COEF_W-14)))`` at
``COEF_W`` bits.

Channel estimates. The 256x128 table holds, at address ``{beam, k}`` for *k*
= 0 to 63, the estimates of bins *k*, *k* + 64, *k* + 128 and *k* + 192 in
bits 127:96, 95:64, 63:32 and 31:0, each as a 16-bit coefficient field pair.

Validity. Each update carries a valid bit, set only when the captured block,
its reference segment and all 192 loop-back samples came after the last
reset, no ``ALIGN`` write and no change of that beam's enable bit was served
in the cycles that Timing gives for them, the loop-back framer was locked for
the whole window, and no loop-back slot in the window was missing or off its
phase. Writing ``ALIGN`` cancels
every capture in flight: its window streams no error, so two windows with
different ``ALIGN`` never write the error memory together. Whether an update
runs is decided when its window closes: an update of a disabled beam is not
run, and an update whose bit is clear is not run and sets the beam's
``SKIP`` status bit. From release 2.2.1 a loop-back relock can also clear the
enables (Framing), and its clear counts as a change of each bit that was 1.
Once started, an update runs to the end and sends its weights even if the
enable is cleared meanwhile. ``STEP`` is taken at the
start of the update.

Error energy. The top sums the energy of each window's error block,

  *S* = sum over the window's 192 samples of (*e*\ :sub:`I`\ :sup:`2` + *e*\ :sub:`Q`\ :sup:`2`),

exactly, and at the window's last sample loads ``ERR_ENERGYb`` of the
window's beam with

  *V* = min(floor(*S* / 64), 2\ :sup:`32` - 1)

if the window is valid then (see Kadina-FDE interface, Error energy, for the
load rule). A square of a 16-bit value is at most 2\ :sup:`30` (from
-32,768), so a sample adds at most 2\ :sup:`31` and
*S* < 192 x 2\ :sup:`31` < 2\ :sup:`39`. The accumulator is 39 bits wide and
never wraps.

A shift of 7 would fit every *S* into 32 bits without saturation. We shift by
6 instead, which doubles the resolution at the converged end. One LSB of *V*
is then a mean sample energy of 64 / 192 = 1/3 LSB\ :sup:`2`. At the
residual error of -60.5 dB that the workload reaches with a -12 dBFS input
(see Step range), the mean sample energy is 8,192\ :sup:`2` x 10\ :sup:`-6.05`,
about 60, and *V* is about 180, so a change of a tenth of a dB still moves
*V* by about four. *V* saturates when *S* reaches 2\ :sup:`38`, that is when
the mean sample energy exceeds (2\ :sup:`32` - 1) x 64 / 192, about
1.43e9. That needs an error of about 26,755 (0.82 of full scale) on both I
and Q for the whole window. An error of twice a -12 dBFS signal has a mean
sample energy of about 2.7e8, so only inputs far above the specified level
can saturate *V*. The saturation is explicit, and *V* never wraps.

Initialization. After the sample-domain reset every partition runs an
initialization sequence, and the frame timer starts only when all of them
have reported done. Each beam writes zeros into its ring and output
memories and unity (``2^14`` in I, 0 in Q) into its weight memory. The
adaptation partition writes unity into every channel estimate and tap 0 of
every tap set (``2^15``), and zeros into taps 1 to 64. No SRAM word is read
before it is written. The top reports done when every partition has.

Framing
-------

The top's frame timer starts when initialization is done, and block
period *g* = 0 begins then. Each
beam input passes through a framer (``fde_framer``) in the top's west strip,
and the loop-back through one in the top core. A framer re-times the valid to
the frame slot (every fourth cycle) so that every beam is block-aligned
whatever phase the router drives.

- After reset the framer is unlocked. The first valid locks its phase, and
  that valid is accepted.
- While locked, a valid at the locked phase is accepted. A valid off the
  phase is dropped and sets the phase status bit.
- Four consecutive valids at one new phase, with no valid at the locked
  phase between them, relock the framer to that phase. The fourth is
  accepted, and the relock status bit is set.
- A frame slot that has no accepted sample since the last slot takes a
  zero sample and sets the missing status bit, once the framer has locked.

Consecutive means consecutive valids: a gap between them does not restart
the count, while a valid at the locked phase or at a third phase does.

The phase adds 0 to 3 cycles of re-timing, so the latency of a stream is
fixed until it relocks and may move by up to three cycles when it does.

For the loop-back such a move can shift the sample in each window slot by one sample, while
``ALIGN`` keeps its value. From release 2.2.1 a relock of the loop-back framer with
``CTRL.RELOCK_STOP`` at 1 therefore clears every ``ADAPT_EN`` bit at the edge at which it sets
``STATUS.LPBK_RELOCK``, and sets ``STATUS.ADAPT_STOP`` if a bit would have stayed on
(Kadina-FDE interface, Relock stop). The register file takes the framer's registered relock
flag for this, the one that already feeds ``LPBK_RELOCK``. A relock of a beam input still sets
only its status bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - sample clock
     - ``clk``
     - 1.0 ns
     - datapath of every partition and the top
   * - fabric clock
     - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - AHB-Lite slave and the fabric copies of the registers

Modes are ``func`` and ``shift``. In ``func`` ``scan_en`` and ``scan_mode``
are 0. In ``shift`` ``scan_mode`` is 1, both clocks run at 10 ns and
``scan_en`` is timed as an input under the scan port budget.

``clk`` enters at the middle of the top's east edge (y = 167.4 um), and ``hclk`` just north
of it with the AHB-Lite port. Each partition's clock pin stands at the middle of its own east
edge, so the top's trunks to all five run in the east channel, the one to the adaptation
partition only 13.5 um long. The tree builder reads each partition's own insertion delay from
its timing view and reaches the partition's clock pin that much earlier than the top's own
registers, so that the registers of both levels are clocked together. The top's own flops
farthest from the root are the stream registers of the west strip, about 200 um west of the
clock pin and up to about 145 um north or south of it. The limits are a skew of 100 ps over
every flop and SRAM clock pin of both levels and an insertion delay of 595 ps, at SS and at FF.
The final run's arrivals at every partition clock pin and SRAM clock pin are given in the
integration notes (Figures of the build, Sample clock).

``rst_n`` resets the sample domain and ``hresetn`` the fabric domain. Each
enters its own domain through ``fde_reset_sync`` (asynchronous assertion,
synchronous release). ``rst_n`` also enters the fabric domain, where the
synchronizer's output passes through a further ``fde_sync`` so that its
assertion is synchronous too. All other logic uses synchronous reset, and only
control state is reset. Partitions receive a registered, synchronous reset
from the top.

Minimum reset lengths: ``rst_n`` low for 40 ns (covers the fabric-side
synchronizers and the request returning low into ``clk``), ``hresetn`` low
for 20 ns.

Register crossings. Every register but ``ID`` lives in the sample domain.
An AHB access to one crosses from ``hclk`` to ``clk`` by a four-phase request
and acknowledge handshake (``fde_handshake``): the request carries the held
address, direction and write data, the sample side performs the access and
raises the acknowledge with the held read data, and the AHB slave completes
the transfer when the acknowledge arrives. There are therefore no fabric-side
copies of sample-domain registers, and a read always returns the value in
effect. ``INIT_DONE`` also reaches ``hclk`` through ``fde_sync``, so that the
slave answers ERROR at once while the sample domain is in reset or
initializing. Each side of the handshake returns to idle on its own reset.
The fabric side also returns to idle on the synchronized ``rst_n``, and an
access that is pending then ends with an ERROR response and has no effect.

Speed grades
------------

Release 3.1 has two speed grades from one layout of each level: 1.0 GHz, signed off under
``signoff/fde_beam_portrait.toml``, ``signoff/fde_adapt_portrait.toml`` and
``signoff/fde_top_portrait.toml``, and 1.1 GHz (``clk`` at 0.909 ns, 275 MS/s a beam), signed
off under the same names ending in ``_1g1``, each including the locked limits of its name.
Every limit of the 1.0 GHz grade is implied by the 1.1 GHz grade's but the period, so one
layout serves both. Release 3.0 had the 1.0 GHz grade only; the landscape releases 2.0 to 2.2.1
had both. The table gives the 1.0 GHz grade; at 1.1 GHz only the figures below it change.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - ``clk`` period in ``func``
     - 1.0 ns
   * - beam sample rate, one sample every four cycles
     - 250 MS/s
   * - ``hclk`` period, asynchronous to ``clk``
     - 2.0 ns
   * - both clocks in ``shift``
     - 10 ns
   * - setup uncertainty on ``clk`` and on ``hclk``
     - 30 ps, 60 ps
   * - hold uncertainty
     - 10 ps
   * - corners
     - setup at SS with 5% OCV, hold at SS and FF
   * - stream ports: delay outside the block, share left to the block
     - 350 ps, 650 ps
   * - loop-back ports: outside, block
     - 500 ps, 500 ps
   * - AHB-Lite ports against ``hclk``: outside, block
     - 900 ps, 1,100 ps
   * - functional partition ports: the partition's share, the top's share
     - 250 ps, 750 ps
   * - maximum delay of the ``clk``/``hclk`` crossings and of the assertion of ``rst_n`` and
       ``hresetn``
     - 1,000 ps
   * - skew of ``clk`` over every flop and SRAM clock pin of both levels, insertion delay
     - 100 ps, 595 ps
   * - SLVT cells, hold buffers
     - at most 25% of cells, under 10% of cell area
   * - utilization of each partition at the floorplan, spare islands counted
     - 51.5 to 52.0%
   * - plain channels, outline
     - at most 12 um, at most 72,000 um2 at a width over height of 0.6212 to 0.6289
   * - static IR drop a rail (partition share, top share)
     - 2.5% (0.75%, 1.75%)
   * - SRAM power estimate of the requirements (64x28)
     - 1.5 mW (0.8 mW)
   * - block, output interval, latency from ``bin`` to ``bout`` pins
     - 768 cycles, 4 cycles, 1,558 to 1,561 cycles (at most 1,600)
   * - weight update of each beam
     - every 8 blocks (6,144 cycles)

.. list-table::
   :header-rows: 1

   * - Target at 1.1 GHz, where it differs
     - Value
   * - ``clk`` period in ``func``, beam sample rate
     - 0.909 ns, 275 MS/s
   * - functional partition ports: the partition's share, the top's share
     - 250 ps, 659 ps
   * - maximum delay of the ``clk``/``hclk`` crossings and of the assertion of ``rst_n`` and
       ``hresetn``
     - 909 ps
   * - SRAM power estimate (64x28)
     - 1.65 mW (0.88 mW)
   * - block power at TT on the workload, Liberty
     - at most 188.4 mW (1.0 GHz: at most 172.0 mW)

Up to release 2.0.1 no SRAM power was added on top of the Liberty's, whose figure was the
higher one while every SRAM clock ran in every cycle (Design review, DR-10). From release 2.1
the SRAM clocks are gated (SRAM clock gating), so a lightly used macro's Liberty power falls
below the estimate. Sign-off's drop analysis therefore adds the estimate to each macro, and
the block's own power is sign-off's figure less those additions.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps 250 ps of every functional port's cycle at both grades, and the top
takes the other 750 ps at 1.0 GHz and 659 ps at 1.1 GHz. The partition's share is made of cell delays, setup and uncertainty (see Port
budgets). One budget serves all four beam instances at both grades, since they are one layout, so it
must hold for the beam with the longest wires to the adaptation partition at 1.1 GHz. The adaptation partition
has the same budget. The scan ports keep their shift budgets of 4 ns.

Spare cycles
~~~~~~~~~~~~

Because no port may move by a cycle, a path that misses its cycle can get an extra register
only where the schedules absorb it. In the shared transform engine each added register costs
one drain cycle in every stage (a stage then takes 73 cycles at full rate and 137 at half
rate), and both partitions run their stages back to back:

.. list-table::
   :header-rows: 1

   * - Schedule
     - Stages
     - Spare cycles
     - Cost of one engine register
   * - beam, one block period of 768 cycles
     - 8: the last inverse stage of the previous block, four forward, three inverse
     - 64 (local cycles 704 to 767)
     - 8
   * - adaptation, one update in the 1,536 cycles between two capture windows
     - 12: four on the error, four on the gradient, four on the taps
     - 106 (an update ends at most 1,430 cycles after ``err_last`` reaches the partition,
       ``UPDATE_END_MAX``)
     - 12

So at most eight engine registers fit either schedule. Two more rules apply:

- A register in the multiplier moves the second product of a half-rate butterfly out of the
  multiplier's free cycle and onto the first product of the next butterfly. Multiplier
  registers are therefore added in pairs, or with a holding register that restores the free
  cycle.
- No cycle seen at the ports may move: the latency, the capture windows, the cycle that loads
  ``ERR_ENERGY`` (*W* + 769) and the block in which a weight set lands in the beam. The
  testbench checks each of them.

In the RTL the output streamer's first read follows the engine. ``BEAM_OUT_LOCAL`` is
``XFORM_OUT_LATENCY`` + 7 (``fde_beam_out`` checks this at elaboration), and
``TOP_OUT_FIRST``, ``TOP_WINDOW_FIRST`` and ``LATENCY_CYCLES`` follow from it. A register that
lengthens ``XFORM_OUT_LATENCY`` would therefore move the latency and the windows, unless the
beam starts its last inverse stage as many cycles before the block strobe, in its spare cycles,
so that the results reach the output memory in the same local cycles as now. The weight send
is also timed from ``XFORM_OUT_LATENCY`` and from the beam's busy window, so the block in which
each weight set lands must be checked again.

Constraints
~~~~~~~~~~~

Three figures follow the clock period, and a grade file sets them: the period of ``clk`` in
``func``, the crossing bound and the top's share of a partition port.
``constraints/grade_1g0.sdc`` holds those of 1.0 GHz (1,000, 1,000 and 750 ps) and
``constraints/grade_1g1.sdc`` those of 0.909 ns (909, 909 and 659 ps). The levels' own constraints
(``constraints/fde_beam.sdc``, ``fde_adapt.sdc`` and ``fde_top.sdc``) hold everything else and
stop with an error unless a grade file was read first.

Synthesis and every repair of the layout read ``grade_1g1.sdc``, as in the landscape releases,
so the layout is built for the faster grade and the 1.0 GHz grade has 91 ps more on every
path. The partition still keeps its 250 ps of a port's cycle there, so the top's wires are
laid out against 659 ps. Sign-off, flat timing and the hand-off read each grade's file for
that grade.

Scan
----

Muxed-D scan with ``SDFHx1``, swapped in after the floorplan and stitched by
location after global placement. Each level has its own chains, declared as
ports in its RTL (``BEAM_CHAINS``, ``ADAPT_CHAINS``, and ``TOP_CLK_CHAINS``
plus ``TOP_HCLK_CHAINS`` at the top, in ``fde_pkg``). Chains do not mix
``clk`` and ``hclk``, none ends on a synchronizer's first stage and none holds
more than 1,200 flops.

Timing
------

All times here are in cycles of ``clk`` and count from the frame timer.
Frame cycle *f* (0 to 767) of global block *g* is the cycle in which the
frame timer holds *f*, and *f* = 0 of *g* = 0 is the cycle after the top has
seen every partition's ``sts_init_done``. That is two cycles after the last of
those outputs rises, because the top registers them once. An absolute time is
written 768 *g* + *f*. The constants are those of ``fde_pkg``, and the figures
in brackets are for ``FRM_PIPE`` = 2 and ``BEAM_OUT_LOCAL`` = 18.

Frame strobes. ``frm_block`` (and ``frm_capture`` of beam *b* when
*g* mod 8 = 2 *b*) is held by every partition's input register at frame cycle
``FRM_PIPE``, so the local cycle of a partition is *c* = *f* - ``FRM_PIPE``.
The path is the frame timer's strobe register, one top register and the
partition's input register.

Input path. A framer takes the valids of the four cycles *f* = 4 *k* - 3 to
4 *k* at its port register (*f* = 4 *k* - 4 to 4 *k* - 1 on the pins) into slot
*k*, and loads its output register at the end of *f* = 4 *k*. The beam's input register
then holds sample *k* of block *g* at *f* = 4 *k* + 2, which is *c* = 4 *k*. A
valid on the pins in the first cycle of that range waits three cycles longer
than one in the last, so the stream's phase offset is (3 - *f*) mod 4 for a
valid on the pins at frame cycle *f*. The framers take no valid that was on
the pins before frame cycle 0, so slot 0 of block 0 is always a zero sample.

.. list-table::
   :header-rows: 1

   * - Point
     - Cycle of sample *k* of block *g* (frame cycles of block *g*)
   * - ``bin<b>`` pins
     - 4 *k* - 1 - offset, offset 0 to 3
   * - port register
     - 4 *k* - offset
   * - framer output register
     - 4 *k* + 1
   * - beam input register (*c* = 4 *k*)
     - 4 *k* + 2
   * - beam ``bout_`` register
     - 4 *k* + 2 + 1,536 + ``BEAM_OUT_LOCAL``
   * - ``bout<b>`` port register and pins
     - ``TOP_OUT_FIRST`` + 4 *k*, with ``TOP_OUT_FIRST`` =
       ``FRM_PIPE`` + 1,536 + ``BEAM_OUT_LOCAL`` + 1 [1,557]

Latency. From the ``bin<b>`` pins to the ``bout<b>`` pins a sample takes
``LATENCY_CYCLES`` = 1,540 + ``BEAM_OUT_LOCAL`` cycles plus its phase offset
of 0 to 3 cycles: one cycle in the port register, one to four in the framer,
one in the beam's input register, 1,536 + ``BEAM_OUT_LOCAL`` in the beam and
one in the output port register. At ``BEAM_OUT_LOCAL`` = 18 that is 1,558 to
1,561 cycles, against the limit of 1,600. The loop-back path is framed the
same way, so a loop-back slot at frame cycle *f* (*f* mod 4 = 1) holds the
valid seen on the ``lpbk`` pins in frame cycles *f* - 5 to *f* - 2.

Capture window. Block *g* is captured when it is even, for beam
(*g* mod 8) / 2. Its 192 framed input samples are recorded into reference
segment (*g* / 2) mod 5 as the beam receives them. The first loop-back slot
at or after the block's first output sample on the pins is at
``TOP_WINDOW_FIRST`` [1,557], the first frame cycle from ``TOP_OUT_FIRST`` on
with *f* mod 4 = 1. The window of block *g* then takes the loop-back slots

  *W* + 4 *i*, *i* = 0 to 191, with *W* = 768 *g* + ``TOP_WINDOW_FIRST`` + 4 ``ALIGN``.

Windows of successive captured blocks open 1,536 cycles apart and each is
open for 765 cycles. The largest *W* (``ALIGN`` = 511) is 768 *g* + 3,601, and
the reference delay then holds at most three live segments.

Loop-back alignment. When the loop-back input repeats the ``bout`` pins of
the selected beam *L* cycles later, output sample *j* of block *g* falls into
window slot *j* for
``ALIGN`` = ceil((*L* + ``TOP_OUT_FIRST`` - ``TOP_WINDOW_FIRST`` + 2) / 4),
which is ceil((*L* + 2) / 4) at ``BEAM_OUT_LOCAL`` = 18. The largest such
delay is 2,042 cycles.

.. list-table::
   :header-rows: 1

   * - Event of window *W*
     - Cycle
   * - window scheduled, first reference word read requested
     - *W* - 4
   * - reference word *m* read at the memory
     - *W* - 3 + 8 *m*
   * - reference sample *i* in its register
     - *W* + 4 *i*
   * - ``err_`` sample *i* in the top's output register
     - *W* + 4 *i* + 1
   * - ``err_`` sample *i* in the adaptation partition's input register
     - *W* + 4 *i* + 2
   * - ``err_last`` in the top's register (sample 191)
     - *W* + 765
   * - ``err_last`` in the adaptation partition's input register
     - *W* + 766
   * - ``lpbk_sel`` register and pins name the next beam
     - *W* + 765
   * - ``ERR_ENERGY`` of the window's beam written at the end of the cycle,
       if the window is valid
     - *W* + 769
   * - next window's first slot (``lpbk`` pins from *W* + 1,531)
     - *W* + 1,536

So ``lpbk_sel`` is stable for 766 cycles before the next window takes its
first loop-back valid. Reference words are written at frame cycles 8 *m* + 7
of the captured block and read at frame cycles 2 modulo 4, so the two never
meet at a memory.

``err_beam`` and ``err_run`` come with every error sample. ``err_run`` is the
beam's ``ADAPT_EN`` and the capture's valid bit so far, and its value with
``err_last`` decides the update. The valid bit is set at frame cycle 0 of the
captured block. It is cleared by an ``ALIGN`` write or a change of the beam's
``ADAPT_EN`` bit served from frame cycle -1 of the captured block up to *W* + 762,
since such a write reaches the valid bits two cycles after the cycle that
serves it, and by a window slot whose loop-back sample was missing, whose slot
dropped an off-phase valid, or that came while the loop-back framer was
unlocked.
From release 2.2.1 the relock stop's clear raises the change flags of the bits that were 1,
at the same edge as a ``CTRL`` write would, so it clears the valid bit of those beams only.
``SKIP`` is set two cycles after the last slot of a window that is enabled
but not valid. A ``PHASE`` or ``RELOCK`` bit, and ``ADAPT_STOP``, is set at the
end of the second cycle after the cycle in which the valid is on the pins, and
a ``MISSING`` bit at the end of frame cycle 4 *k* + 1 for slot *k*. ``UPDATES``
counts at the end of cycle *A* + 2, where *A* is the cycle in which the set's
last weight word leaves the adaptation partition's output register. That is
cycle *W* + 767 + ``UPDATE_SEND`` + ``UPDATE_DONE`` + *h* [*W* + 1,942 + *h*],
where *h*, 0 to ``UPDATE_SEND_WAIT_MAX`` [255], is the wait of the send for the
beam's free window.

The top also carries the valid bit without the enable beside each error
sample, and its value with ``err_last`` decides the ``ERR_ENERGY`` load. The
energy logic (``fde_err_energy``) shares one 16 by 16 squarer between I and
Q of a sample, so that each square fits one cycle. The operand register
holds I at *W* + 4 *i* + 2 and Q at *W* + 4 *i* + 3, the square register
holds each square one cycle later, and the accumulator adds it at the end of
that cycle. The sum of sample 191 is complete at *W* + 769, where it is
shifted, saturated and loaded. A register read selects the word among the four
inside ``fde_err_energy`` and ORs it into the register file's read data, so
only one 32-bit word reaches the read mux.

After an ``ALIGN`` write. The write cancels every capture in flight. The
window timing follows the new value two cycles after the ``ALIGN`` register
takes it, so a cancelled capture may have no window or two. The
window of a cancelled capture streams nothing on ``err_`` but still ends on
time, moves ``lpbk_sel`` and sets ``SKIP`` if its beam is enabled. A window
that was already streaming completes with ``err_run`` = 0, so the adaptation
partition always sees 192 samples and ``err_last``. A window that would open
while another is still open is dropped and sets ``SKIP`` if its beam is
enabled. At the end of a window ``lpbk_sel`` moves as Adaptation (Capture
window) gives. The first capture that starts after the write
therefore finds ``lpbk_sel`` on its own beam at least 766 cycles before its
window takes its first loop-back valid, as in steady operation.

Partition pipes. ``wt_`` words leave the adaptation partition's output
register in cycle *A* and reach beam ``wt_beam``'s input register at
*A* + 2 (``WT_PIPE``). A spectrum read leaves at *A*, is at the beam's input
register at *A* + 2, reads the capture memory at the end of that cycle, is in
the beam's ``sp_data`` register at *A* + 4, in the top's return register
(taken from the beam of the request) at *A* + 5, and in the adaptation
partition's input register at *A* + 6 (``SP_ROUND_TRIP``). ``cfg_step`` and the
``ch_`` write come straight from the register file.

Register access. The AHB slave checks size, alignment, the address map and the
access rights in ``hclk``, and answers ``ID`` itself. A sample-domain access
then holds ``ahb_hreadyout`` low for six ``hclk`` cycles, and its write
takes effect before the acknowledge is raised. The acknowledge rises three
``clk`` cycles after the first ``clk`` edge that sees the request, at most
4.0 ns after the request, and ``hclk`` samples it at its second edge after the
request, 4 ns after it. The acknowledge can therefore meet that edge when the
edges of the two clocks nearly coincide, and the access then holds
``ahb_hreadyout`` low for seven cycles. An access whose address phase the slave
takes at the ``hclk`` edge that completes another sample-domain access first
waits for that access's acknowledge to fall: one cycle more at 1.0 GHz, none or
one at 1.1 GHz. An access counts as pending at a
sample-domain reset if it has not completed by the third rising edge of
``hclk`` after ``rst_n`` falls, the first that sees the synchronized ``rst_n``
low. The AHB slave takes its first address phase on the third rising edge of
``hclk`` after ``hresetn`` rises, and answers one that comes earlier with
ERROR.

Resets. The partitions and the top leave the sample-domain reset together.
Their reset inputs rise at the third rising edge of ``clk`` after ``rst_n``
rises, after two synchronizer stages and one register for each partition. ``scan_mode`` is not
used by the top's logic, since every reset below the synchronizers is
synchronous and the scan chains control it.

Port budgets
------------

Every partition port is registered just inside the partition: an input goes
straight into a flop, and an output comes straight from one. A path between a
partition and the top therefore has one register at each end, and the budget
only decides how the cycle is split between the two levels. We give the top
most of it, because its wires are long and the partition's are not.

Budgets count from the mean clock arrival at the partition's registers, as
sign-off measures them. The partition SDC states 160 ps as the source latency of
``clk``, the arrival that the landscape's top measured. The portrait's top of release 3.1
reaches the partition clock pins at 136 to 174 ps at SS (release 3.0: 124 to 141 ps), and the
value is kept, since a budget counts
from the registers, so the insertion delay drops out
of it, and what is left for the budget to cover is the offset of a port register
from the mean and the wire between the pin and that register. The final run's
arrivals at each partition clock pin and at the registers of both levels are
given in the integration notes (Figures of the build, Sample clock).

The partition's share was sized from the first synthesis of both partitions,
at the slow corner with 5% derate:

.. list-table::
   :header-rows: 1

   * - Inside the partition
     - Input (ps)
     - Output (ps)
   * - port buffer
     - 45
     - 35
   * - gate before the flop (enable or synchronous reset)
     - 25
     -
   * - clock to ``QN``, and the inverter back to the true value
     -
     - 100
   * - setup of the port register
     - 30
     -
   * - setup uncertainty
     - 30
     - 30
   * - sum
     - 130
     - 165
   * - partition's share of the cycle
     - 250
     - 250
   * - left for the port register's offset from the mean and its wire
     - 120
     - 85

So the top gets 750 ps of an input's cycle and 750 ps of an output's, for
every functional port of ``fde_beam`` and ``fde_adapt``. None of the delays in
the table gets shorter with the period, so the layout constraints at 0.909 ns
keep the same 250 ps and give the top 659 ps. The minimum delay is
0 in both directions: an input may change right at the mean arrival, and an
output must not change before it. Where a port register is clocked later than
the mean, hold buffers go on the side that is late.

The input share was 200 ps in release 1.0. On the routed partitions the input
paths then closed setup at SS and hold at FF within 3.5 ps of each other, and
sign-off's extraction left two of them 1.2 ps short of hold with no setup
slack for a hold buffer (see the run records), so the partition's share was
raised to 250 ps.

On the top's side, a top register that feeds a partition input has 750 ps
less its own clock-to-output (about 100 ps), so about 650 ps of wire and
repeaters, and about 559 ps in the layout constraints. A partition output that
feeds a top register leaves 750 ps (659 ps) less that register's setup and
uncertainty. A net that ran from one partition straight into another would have
the cycle less both partitions' shares, 500 ps (409 ps), but every such exchange
passes a register of the top in the east channel (the ``wt_`` and ``sp_`` pipes).

While scan shifts at 100 MHz, each partition's scan ports and ``scan_en``
leave 4 ns of the 10 ns cycle outside the partition. The top's scan pins
leave 3 ns outside the block, so the top has 1 ns between its pins and a
partition's in each direction.

The four beams are identical R0 placements at one x, stacked north to south.
Each has its stream pins on its west edge beside its own port registers in the
west strip, and its adaptation pins on its east edge, facing the east channel,
so no beam bus passes over another partition. Inside each beam the ports see
the same surroundings, and one budget holds in all four places. What differs is
the length of the wires along the channel to the adaptation partition, whose
``wt_`` and ``sp_`` pins stand on its east edge between y = 115 and 162 um. The
``wt_`` pins of beam 0 stand 172 to 218 um north of them, and the ``sp_`` pins of
beam 0 and beam 3 up to about 166 um away. These outer beams have the longest
routes, and the top's 650 ps (559 ps in the layout constraints) must cover them,
with the pipe register on the way. The inner two see shorter routes, which only
matter for hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input max / min (ps)
     - Output max / min (ps)
     - Mode
   * - ``fde_beam``, ``fde_adapt``
     - all but the scan ports
     - 750 / 0 (659 / 0 in the layout constraints)
     - 750 / 0 (659 / 0 in the layout constraints)
     - func, shift
   * - ``fde_beam``, ``fde_adapt``
     - ``scan_in``, ``scan_out``
     - 750 / 0 (659 / 0 in the layout constraints)
     - 750 / 0 (659 / 0 in the layout constraints)
     - func
   * - ``fde_beam``, ``fde_adapt``
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 4,000 / 0
     - 4,000 / 0
     - shift
   * - ``fde_top``
     - ``scan_in``, ``scan_out``
     - 300 / 0
     - 300 / 0
     - func
   * - ``fde_top``
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 3,000 / 0
     - 3,000 / 0
     - shift

The top's functional port budgets are the specification's (350 ps on the
stream ports, 500 ps on the loop-back and 900 ps on AHB-Lite), and hold in
shift mode as well. In functional mode the top's scan outputs carry only the
last flop of each chain, and 300 ps leaves the route from a partition's scan
pin to the east edge 450 ps (359 ps in the layout constraints). That route is
short, since each partition's scan ports stand straight east of its own, across
the east channel.

Floorplan
---------

The block is laid out as a column, north to south: beams 0 and 1, a middle band with the top
core and the adaptation partition, then beams 2 and 3. The beam router abuts the west edge, so
every stream enters and leaves there, level with the beam that uses it, and the loop-back
enters in the middle. The fabric port, the clocks, the resets and the scan ports are on the
east edge. The partitions are sized from their measured cell and SRAM areas with the spare
islands, at no more than 52% utilization, and the top outline is about 0.63 times as wide as
it is high. This section derives those sizes. The layout scripts are in ``flow/``, with one
settings file for each level (``flow/fde_beam.tcl``, ``flow/fde_adapt.tcl``,
``flow/fde_top.tcl``).

The first floorplan was the landscape outline of releases 1.0 to 2.2.1 (334.8 by 209.52 um,
streams on the south edge) turned a quarter turn clockwise, which keeps its data flow: its
south edge becomes the west edge, its north edge the east edge and its west edge the north
edge. Each level was then drawn again from there. The areas below are those of the floorplan
stage of release 3.0, on the netlists synthesized against the layout constraints.

Grid
~~~~

ASAP7 rows are 0.27 um high and sites 0.054 um wide. M4 runs east to west and M5 north to
south, both at a pitch of 0.048 um. The scripts place every object on these grids:

- Outlines are whole sites wide and whole rows high.
- The signal pins of every level stand on M4 tracks of the west and east edges, 0.24 um long
  and 0.024 um wide. A row of pins is spread over whole tracks from its first pin, so the same
  row drawn in a partition and at the top lines up exactly.
- In a partition the rows stop short of the west and east edges, where the pins reach 0.24 um
  into the die, so that no rail, strap or via stack runs under a pin: ten sites (0.54 um) in
  the adaptation partition and five (0.27 um) in the beam.
- The beam leaves its top row empty. Beams 0 and 1, and beams 2 and 3, abut, and with rows up
  to both edges the two beams' edge rails and their M1 to M2 vias lay 18 nm apart along the
  seam, which breaks the kit's V1 spacing rule.
- Partition origins at the top lie on a 2.16 um grid in y, the least common multiple of the
  row height (8 rows) and of the M4 pitch (45 tracks), so that the partitions' pins fall on the
  top's M4 tracks. In x they are whole sites, chosen with the top's M7 straps in view (see
  Power grid).
- SRAMs lie at a multiple of 0.048 um in y, so that their M4 pins fall on M4 tracks, either
  flush with a core edge on their outer side or at a set distance from one. The kit's SRAMs
  have all their pins on one vertical edge, so each macro is placed R0 or mirrored (MY) to
  turn that edge to the logic it serves.

Utilization counts cells, taps and SRAMs over the core area, with each flop counted as the
scan flop that replaces it. Global placement adds the spare islands later, so the figure at
the floorplan counts their area as well, and each partition is held to 51.5 to 52.0% there.
For a partition of *n* rows:

.. code-block:: text

   utilization = (cells and taps + SRAMs + islands x 2.51 um2) / (row length x n x 0.27 um)

Placement repair, the scan-enable tree, the clock tree and hold repair then add to it. The
placed and routed figures of the release run are given in the integration notes (Figures of
the build, Utilization).

SRAM keep-out
~~~~~~~~~~~~~

Rows stop 1.08 um (20 sites) short of an SRAM's sides and 0.54 um (two rows) short of its
top and bottom. On the pin side the 1.08 um leaves room for the M4 escapes of the pins and for
the via stacks in front of them, and keeps the hold buffers that the SRAM inputs will need
next to the pins rather than on them. Stacked SRAMs stand 1.08 um apart, which is inside both
keep-outs, so no short row is left between them.

Every row piece ends in a tap cell at both ends, so each memory that cuts a row adds end caps.
The portrait's memories cut more rows than the landscape's (see Adaptation partition).

Beam partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after the scan swap, with taps
     - 2,762 um2
   * - SRAMs (5 x 128x64 at 361.2 um2, 8 x 64x28 at 87.8 um2)
     - 2,508 um2
   * - spare islands (16)
     - 40.1 um2
   * - height (200 rows, 199 of them with cells)
     - 54.0 um
   * - width (190.62 um of rows and two pin margins of 0.27 um)
     - 191.16 um
   * - utilization at the floorplan, with the islands
     - 51.85%

The landscape beam's core was 54.0 by 190.08 um. Turned, it gives rows of 190.08 um, 200 rows
high, and the netlist reads (2,762 + 2,508 + 40.1) / (190.08 x 54.0) = 5,310 / 10,264 =
51.74%. The height is also 25 steps of the 2.16 um grid, so the four beams stack on it. The
empty top row (see Grid) takes 0.27 um of core height, and the narrower pin margins give back
0.54 um of row length, so the core stays nearly the same:
5,310 / (190.62 x 53.73) = 5,310 / 10,242 = 51.85%.

The input and output memories stand at the west end, the weight and capture memories at the
east end, and the working banks in the middle, every memory facing the logic that it serves:

- The first input ring memory stands in the north-west corner and the output memory in the
  south-west corner, both facing east. The stream pins stand on M4 in the 10.5 um gap between
  them (53.73 - 2 x 21.6, less the snap of the north memory to the M4 grid), ``bin_*`` over its
  north half and ``bout_*`` over its south half, each north to south in the router's order
  (valid, then I and Q from bit 0).
- The second ring memory stands east of the first across a 10.8 um ring channel, facing west,
  so that the ring's logic in the channel reaches both.
- The eight working banks stand in two columns of four at mid-width, centred in y and facing
  each other across a 20 um engine channel (95.58 +/- 10 um from the west edge).
- The weight memory (north) and the capture memory (south) stand 4.32 um in from the east core
  edge, facing west.

Between the memory groups the open rows are 24.3 um long east of the ring memories and
47.5 um long between the banks and the east memories, and the engine channel holds rows of
17.84 um.

The east edge holds 166 pins on M4, north to south: ``wt_*`` over the weight memory, then
``rst_n``, ``frm_*``, ``sts_init_done`` and ``scan_en``, ``clk`` at the middle (y = 27.0 um),
the scan chains, and ``sp_*`` over the capture memory. With the weight and capture memories
flush with the east corners, these pins would take about 85% of the 196 M4 tracks left between
the two keep-outs. Standing 4.32 um in, the memories leave all 1,125 tracks of the edge free,
and the pins' wires reach over the memories on M5 and M6.

Adaptation partition
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after the scan swap, with taps
     - 3,491 um2
   * - SRAMs (8 x 64x28, 4 x 256x34 at 375.1 um2, 256x128 at 1,404.5 um2, 128x64)
     - 3,968 um2
   * - spare islands (19)
     - 47.6 um2
   * - height
     - 105.30 um (390 rows)
   * - width (137.70 um of rows and two pin margins of 0.54 um)
     - 138.78 um
   * - utilization at the floorplan, with the islands
     - 51.77%

Turned, the landscape's width of 104.976 um would be 388.8 rows, so the height had to be rounded
(Design review, DR-53). At 389 rows the netlist read over 52%. At 390 rows (105.30 um) on the
landscape's 136.62 um of rows it read 52.14%, because the memories now cut more rows and so take
more end caps. The rows were therefore lengthened by 20 sites: (3,491 + 3,968 + 47.6) / (137.70
x 105.30) = 7,507 / 14,500 = 51.77%. At a width of 138.78 um both edges of the partition also
clear the top's M7 straps, where at 137.70 um its west edge would lie on the centre of a VDD
strap (see Power grid).

The 256x128 channel-estimate memory is 84 um tall, which sets the least height of the middle
band. The memories stand as follows:

- The four tap memories (256x34, 8.93 by 42 um) stand at the west end in two columns across a
  10.8 um tap channel, the west column facing east and the east column facing west, two from
  the north edge and two from the south. That leaves about 21.3 um (105.30 - 2 x 42, less the
  snap to the M4 grid) in the middle of the west edge, where the ``err_*`` pins stand on M4
  within 6 um of the middle.
- The error memory (128x64) stands at mid-height 6.08 um east of the tap columns, facing west
  toward the error pins. At that distance the 5 um in front of its pins hold open rows and
  clear both tap memories beside the gap.
- The working banks stand in two columns facing each other across a 20 um engine channel
  centred 79.5 um from the west edge.
- The channel-estimate memory stands 4.32 um in from the east core edge, from the north,
  facing west toward the engine.

The east edge holds the beam-side pins on M4, north to south: ``ch_*`` over the
channel-estimate memory, then ``rst_n``, ``frm_block``, ``cfg_step`` and ``sts_*``, ``clk`` at
the middle (y = 52.65 um), the scan ports with ``scan_en``, ``sp_*``, and ``wt_*`` toward the
south end.

Top
~~~

.. code-block:: text

    x:  0  6.48        57.24                             197.64   209.52
        +--+------------------------------------------------+----------+  334.80
        |  |                     beam 0                     |          |
        |  +------------------------------------------------+          |  280.80
        |w |                     beam 1                     |   east   |
        |e +------------------------------------------------+  channel |  226.80
        |s |                north channel                   |          |
        |t +-------------+--------------------------------+-+          |  219.78
        |  | ref. delay  |                                | |  AHB,    |
        |s |             |                                | |  regs,   |
        |t |  top core   |            u_adapt             | |  wt_ and |
        |r |  lpbk pins  |                                | |  sp_     |
        |i |             |                                | |  pipes   |
        |p | ref. delay  |                                | |          |
        |  +-------------+--------------------------------+-+          |  114.48
        |  |                south channel                   |          |  108.00
        |  +------------------------------------------------+          |
        |  |                     beam 2                     |          |   54.00
        |  +------------------------------------------------+          |
        |  |                     beam 3                     |          |
        +--+------------------------------------------------+----------+    0

The outline follows from the partitions, plain channels of at most 12 um and an east channel
sized to its buses:

- The beams are four R0 placements at x = 6.48 um, at y = 280.8 um (beam 0), 226.8 um
  (beam 1), 54.0 um (beam 2) and 0 (beam 3), which are 130, 105, 25 and 0 steps of the
  2.16 um grid. Beams 0 and 1, and 2 and 3, abut.
- The west strip, 6.48 um wide, holds the port registers and framers of the four streams,
  level with each beam's stream pins.
- The middle band takes the adaptation partition, 105.30 um high, which is more than the two
  reference memories need (2 x 42 + 4 x 0.54 = 86.16 um). The outline keeps the landscape's
  334.80 um, which leaves 334.80 - 4 x 54.0 - 105.30 = 13.50 um for the two plain channels
  around the band. The south channel is 6.48 um, three grid steps, which puts the band at
  y = 114.48 um on the grid, and the north channel takes the other 7.02 um, which brings
  beam 1 to 226.80 um, also on the grid. A soft blockage keeps both channels' rows for the
  clock trunk and the repeaters of east-west nets.
- The adaptation partition stands at (57.24, 114.48) um. Its east edge, at 196.02 um, is
  1.62 um west of the beams' east edge (197.64 um), so that both its edges clear the M7
  straps (see Power grid). Its beam-side pins face the east channel and its ``err_*`` pins
  face the top core.
- The top core, 50.76 um wide west of the adaptation partition, holds the two reference delay
  memories (256x64, 16.72 by 42 um) at x = 7.56 um, one from the band's north end and one from
  its south end, both facing east toward the error formation and the scheduler. The loop-back
  pins stand in the middle of the west edge, in the 21.3 um between them.
- The frame timer is kept in a placement region of the top core, (26, 155) to (50, 185) um.
  It feeds the framers in the west strip, the reference delay, the loop-back framer and the
  partitions' frame strobes. Left free, the placer pulled its counter into the east channel and
  its decode into the top core, and the counter's own paths crossed the adaptation partition
  (-528 ps as placed, against the layout constraints).
- The east channel holds the AHB-Lite slave, the register file and the ``wt_`` and ``sp_``
  pipes, and carries the buses between the adaptation partition and the beams north and south
  on M5 and M7. Its busiest cut lies beside the adaptation partition's north and south ends.
  There each beam's outputs on its east edge (``sp_data`` and ``sts_init_done``, 65 wires) run
  on wires of their own to the return multiplexer, and the inputs of both beams on that side
  (84 wires: ``wt_*``, ``sp_rd``, ``sp_addr``, ``frm_*``, ``rst_n`` and ``scan_en``) share one
  bus up to each beam's own pipe registers. That is 84 + 2 x 65 = 214 wires. At half of the M5
  and M7 tracks (20.83 and 15.63 a um, 18.23 together), since the channel's own cells, pins
  and straps take the rest, they need 214 / 18.23 = 11.74 um, or 11.88 um rounded up to a
  multiple of 0.27 um.

That gives 6.48 + 191.16 + 11.88 = 209.52 um by 4 x 54.0 + 6.48 + 105.30 + 7.02 = 334.80 um,
70,147 um2 at a width over height of 0.6258, inside the outline goals (at most 72,000 um2,
0.6212 to 0.6289). The floorplan script derives the east channel in this way and refuses an
outline outside the aspect range, a plain channel over 12 um and a partition origin off the
2.16 um grid.

Pins on the west edge run north to south in the beam router's order, as
``flow/west_pin_order.txt`` lists them: beam 0 (``bin0_*`` then ``bout0_*``), beam 1, the
loop-back (``lpbk_valid``, ``lpbk_i``, ``lpbk_q``, then ``lpbk_sel``), beam 2 and beam 3. Each
stream's pins stand level with its beam's own ``bin_*`` or ``bout_*`` pins, in the same order,
so every stream runs straight east through its port registers. The loop-back pins stand within
4.8 um of the middle of the edge (y = 167.4 um). On the east edge ``clk`` stands at the middle,
``rst_n`` 1 um north of it, and ``hclk``, ``hresetn`` and the AHB-Lite port from 2 to 48 um
north of it. ``scan_en``, ``scan_mode`` and the top's own chains stand 6 to 11 um south of the
clock, and each partition's scan ports straight east of that partition's own.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Width
     - Pitch (each net)
     - Role
   * - M1, M2
     - all
     - 0.018 um
     - 0.54 um
     - rails on the cell rows
   * - M5
     - partitions
     - 0.12 um
     - 1.8 um
     - vertical straps over rows and SRAMs (M4 SRAM pins joined here)
   * - M5
     - top
     - 0.12 um
     - 5.4 um
     - vertical straps in the top's own rows
   * - M6
     - partitions
     - 0.288 um
     - 2.7 um
     - horizontal straps, the partitions' supply pins
   * - M6
     - top
     - 0.288 um
     - 5.4 um
     - horizontal straps in the top's own rows
   * - M7
     - top
     - 0.544 um
     - 5.4 um
     - vertical pairs over the whole block, landing on every M6 strap they cross
   * - M8
     - top
     - 1.6 um
     - 10.8 um
     - mesh, supply pins of the top
   * - M9
     - top
     - 1.6 um
     - 21.6 um
     - mesh, supply pins of the top, where the chip's grid lands

M6 and M8 are both horizontal, so a partition's M6 straps are fed only where M7 crosses them,
and those via sites are the partition's feed points in its own drop analysis. An M7 pair is a
VDD and a VSS strap 0.536 um apart, every 5.4 um. The first VDD strap's centre lies 4.32 um
from the die's west edge, so VDD straps are centred at 4.32 + 5.4 *k* um and VSS straps at
5.4 (*k* + 1) um.

That offset is chosen for the partition edges. A strap over an edge would put half of its
M6 to M7 vias outside the partition, cover the edge's pins, and leave each M6 strap's last full
feed further from the edge. The landscape's offset (first VDD centre at 2.16 um) would put the
beams' east edge, at 197.64 um, on the centre of a VSS strap (Design review, DR-54). At 4.32 um
every edge clears the nearest strap, measured from the strap's near side, and the floorplan
check holds every partition edge at least 0.8 um from a strap:

.. list-table::
   :header-rows: 1

   * - Edge
     - x (um)
     - Nearest strap, centre (um)
     - Clearance (um)
   * - beams, west
     - 6.48
     - VSS, 5.40
     - 0.808
   * - beams, east
     - 197.64
     - VDD, 198.72
     - 0.808
   * - adaptation partition, west
     - 57.24
     - VDD, 58.32
     - 0.808
   * - adaptation partition, east
     - 196.02
     - VSS, 194.40
     - 1.348

A beam has 20 M6 straps of each net (54.0 / 2.7), and 35 M7 straps of that net cross it, so
it is fed at 700 sites a net. The beams share one x, so all four see the same sites. The
adaptation partition has 39 M6 straps a net and 26 M7 straps cross it, 1,014 sites a net.
``make feed-sites`` reads the sites from the routed top (``flow/feed_sites.tcl``), checks that
all four beams see the same sites, and writes them into ``signoff/fde_beam.feeds.toml`` and
``signoff/fde_adapt.feeds.toml``. ``make signoff`` fails when the committed files differ from
the routed top.

The drop along an M6 strap between two feed points is the part of the partition's share that
the feed points decide. A strap 0.288 um wide has about 1.3 ohm/um and carries a band as high
as its pitch. A column of four working banks draws about 0.041 mA/um2 (2.84 mW each, the
Liberty's figure with the clock running in every cycle), the densest load in either partition.
Fed from both ends over a span *f*, a strap of pitch *p* drops J p R f^2 / 8, and fed from one
end over a length *d*, J p R d^2 / 2. At 0.7 V:

.. list-table::
   :header-rows: 1

   * - Stretch of M6 at 2.7 um, M7 pairs every 5.4 um
     - Drop
   * - between two feed points (*f* = 5.4 um)
     - 0.5 mV (0.07%)
   * - beam edge to its first feed point (*d* up to 4.32 um)
     - 1.3 mV (0.19%)
   * - adaptation partition's edge to its first feed point (*d* up to 2.70 um)
     - 0.5 mV (0.07%)

In the portrait the working banks stand at mid-width, between feed points, and the partition
ends hold the lighter ring, output, weight, capture, tap and channel-estimate memories, so the
edge figures are upper bounds. On the landscape the same grid kept the routed partitions below
0.5% of their 0.75% share. The drop of each level in the release run is given in the
integration notes (Figures of the build, Power and IR drop).

Supply pins of the partition abstracts. The top's drop analysis takes a hardened instance's
current at the centre of each of its supply pin shapes. An abstract that gave the M6 straps
themselves as the supply pins, as release 3.0's did, drew all of a beam's current onto one
line: the twenty straps a net, each the width of the beam, all centre at x = 102.06 um, so that
79 to 88% of each beam's current entered the top's grid within 10.8 um of that line, and the
beam's own M6 was counted again on top of the partition's run. The top then read 1.697% on
VSS at 1.0 GHz, most of it at the beams' terminals, where the chip draws its current over the
beam's whole width (``runs/ir-cause-3.1.rst``). From release 3.1 each partition's abstract
draws its supply pins where the top really connects to them: one shape at each feed site, the
M7 strap's width (0.544 um) over the M6 strap that holds the site, 700 a net in a beam and
1,014 in the adaptation partition, read from the committed feed files
(``flow/abstract_supply.py``). The straps between the sites stay covered by the abstract's
obstruction of M6, and the stubs of the partition's lower straps at its edges leave the pins,
since nothing of the top joins them. The split stays clean: the partition's M6 and everything
below are counted by the partition's run, fed at those same sites, and the grid above them by
the top's run. The top's grid, its M8 and M9 supply pins and every feed site are as released;
``make supply-pins`` holds the top abstract's supply pin shapes to release 3.0's
(``signoff/fde_top-3.0.supply.txt``), since sign-off's frozen check does not compare supply
pins.

The top is fed over its M9 supply pins. This is the block-level assumption: the chip's grid
above delivers the supply to every M9 strap, and its own drop belongs to the chip's budget,
not to this block's. A bump array feeding the kit's M8 and M9 alone would hold the top's
1.75% share only near a 40 um micro-bump pitch for each net (about 1.4% to 2.4% with the M7
segment, the M6-M7 vias and the M8 run at a bank column), and not at a flip-chip C4 pitch of
150 um, where spreading alone reached about 15% at the 242.6 mW that the block drew in
release 1.0. The integration notes state this as a requirement on the chip's grid.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um,
since the default arrays break the kit's via spacing rules above M6.

Scan
~~~~

Plain flops are replaced by ``SDFHx1`` after the floorplan, with the enable on ``scan_en``.
The chains are stitched by location on the timing-driven global placement
(``flow/scan_stitch.tcl``), so the order fits where the flops stand and the scan wires pull on
no flop. Every level's scan ports stand on its east edge. Each clock's flops are cut into
strips across that edge (horizontal strips in the portrait), of equal count, one a chain; the
chain whose pins lie furthest north takes the northernmost strip. A strip is cut into bands
1.5 um wide parallel to the edge; the chain runs out from the edge through every other band
and back through the rest, each band along the edge one way and the next the other, so both
of its ends lie at the east edge beside its pins. At the top, whose flops stand in the west
strip, the middle band west of the adaptation partition and the east channel, and where only
vertical M7 crosses a partition, a chain passes between the east channel and the flops in the
west once on its way out and once back, never once a band. A synchronizer's first stage (a
flop fed straight from another clock or from a flop with an asynchronous reset) is never the
last flop of a chain. Each scan output gets a buffer near its pin. ``SDFHx1`` has only QN, so
each flop inverts the shifted data. The chains are listed in order in
``build/<level>/reports/scan_chains.txt``; the floorplan rule ``scan_order`` holds each chain
end no further from its pin than the chain's median flop (with 5 um for the flop's place) and
allows at most two steps of a chain across half the level's width.

Releases up to 3.0 cut the flops into vertical strips whose chains ended toward the north edge,
where the landscape's scan ports stood. In the portrait that left the chain ends up to 349 um
from their pins on the east edge, and one chain of the top crossed the block 16 times. Turned,
the routed nets that feed the scan inputs shrank from 24,743 to 18,798 um in a beam, from
31,121 to 26,372 um in the adaptation partition and from 14,007 to 10,441 um at the top
(``runs/release-3.1.rst``, measured by ``runs/scan_wirelength.tcl``).

``scan_en`` gets a buffer tree: a buffer at the middle of each 10 um square of loads, then one
for each 40 um square of those buffers, and so on until the port drives at most twelve.
Timing repair may buffer it further, with buffers or with pairs of inverters; the SRAM clock
gate check follows both and counts the inversions.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops on chains
     - Chains
     - Chain lengths (flops), north to south
   * - beam
     - 2,204
     - 8 on ``clk``
     - 275 and 276 in turn, ``scan_in[0]`` to ``[7]``
   * - adaptation
     - 3,240
     - 8 on ``clk``
     - 405 each
   * - top
     - 2,146
     - 3 on ``clk``, 1 on ``hclk``
     - ``clk``: 671, 672, 672 (``scan_in[42]``, ``[41]``, ``[40]``); ``hclk``: 131
       (``scan_in[43]``)

The strips are cut by count, so the lengths follow from the flop counts alone; which flops a
chain holds follows the placement, and the list in ``build/<level>/reports/scan_chains.txt``
gives them. The top has one flop more than in the landscape releases, since ``RELOCK_STOP`` is
now an ordinary register on a chain. The spare flops of the islands (32 in the beam, 38 in the
adaptation partition, 64 at the top) are scan flops on no chain, so that a metal-only fix can
take one without breaking a chain. The floorplan and scan rule names them as its one
exception.
