Kadina-FDE specification
========================

Kadina-FDE is the four-beam frequency-domain pre-equalizer of a satellite
gateway modulator. It filters four 16-bit I/Q streams at a quarter of the
sample clock by overlap-save with per-bin complex weights, and adapts those
weights by constrained frequency-domain block LMS from a loop-back capture of
the transmit chain. It runs on one sample clock (``clk``), with an AHB-Lite
register port on a 500 MHz fabric clock (``hclk``). The sample clock is
1.0 GHz (250 MS/s a beam), or 1.1 GHz (275 MS/s) in the faster speed grade,
with the same function cycle for cycle and the same layouts (see Speed
grades). The chip carries four of these blocks for 16 beams.

The block is built as four hardened beam partitions (``fde_beam``, instances
``u_beam0`` to ``u_beam3``), one adaptation partition (``fde_adapt``,
``u_adapt``) and the top (``fde_top``). The reference model in ``model/`` is
bit-exact to the RTL and is the definition wherever this text is terse.

The RTL is frozen at the commit that the README names. From then on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded in runs/. The outline set at the freeze is at most 72,000 um2 and 1.59 to 1.61
times as wide as high. With the partitions at 52% and channels of at most 12 um it comes to
334.8 by 209.52 um (see Floorplan), and the south pin order for the beam router is written
in the integration notes.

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
     - 14
     - one between the input ring and the output memory, two beside the second ring
       memory, two in the engine channel between the bank stacks, eight in the open rows
       between the memory groups, and one between the weight and capture memories
   * - adaptation
     - 16
     - two in the engine channel, four around the bank columns and the error memory, a
       3 x 3 grid over the rows north of the banks, and one by the pins
   * - top
     - 28
     - two in the north channel by the AHB slave and the registers and six more along it,
       one in the south strip under each beam's stream registers and three more between
       beams 1 and 2, one each beside the error formation and the reference delay, three in
       the rows between the reference delay memories and the adaptation partition, and four
       down each column beside that partition, in three rows, since a column's rows are too
       short for two

The layout lists every island with its cells in ``build/LEVEL/reports/spare_islands.txt``.
``make spares`` holds the placed and final layouts of each level to these rules.

Revision field. ``ID`` reads ``{16'h4644, COEF_W, revision}``. The revision was 8'h02 in
release 2.2 and is 8'h03 from release 2.2.1. Each
of its eight bits is the output of its own tie cell in ``fde_revision`` (instance
``u_ahb.u_revision``), which synthesis and every stage of the layout keep, and the read logic
takes the eight nets as inputs. Each tie cell is placed beside an island in the north channel,
and every island holds a tie cell of each polarity. A metal-only fix changes the revision by
moving the loads of a bit's net from its own tie cell to the island's spare tie cell of the
other polarity. The project's simulations use models of the two kit cells
(``model/cells/``).

Release 2.2.1 is the first change made with the spares. It adds the relock stop (Kadina-FDE
interface, Relock stop) to the top's register file, ``fde_regs``, and moves the loads of
revision bit 0 to a spare tie-high cell. The base layers of every level stay those of release
2.2, and the partitions do not change. Its RTL change is a patch (``eco/release-2.2.1/``)
that make applies to a copy of the RTL, so the RTL of release 2.2 stays as it was.

- ``ADAPT_STOP`` is the register that release 2.2 already holds for ``STATUS[19]``
  (``u_regs.sticky[15]``), which synthesis kept with a set input tied to 0. The fix adds the
  set by an OR gate in its D input, placed before the reset gating. Its clear, its reset, its
  scan connection and its read path stay as they were.
- ``RELOCK_STOP`` takes one spare flop near the register file. Its logic is the ``CTRL``
  write, a reset value of 1 and a term in read data bit 4. Its clock pin moves from the
  spare flops' net ahead of the tree to the ``clk`` leaf of ``ADAPT_EN[0]``, and SI and SE
  stay on the island's tie-low net, so it works as a functional register outside every scan
  chain.
- The clear of the four enables, a multiplexer in front of each change flag, the set of
  ``ADAPT_STOP``, the logic of ``RELOCK_STOP`` and the move of revision bit 0 use
  combinational spares in the islands nearest the register file. A hold fix would use spare
  buffers only.

The run records list the spares used in each island and give the timing.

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
only between local cycles ``BEAM_WEIGHT_BUSY_FIRST`` and
``BEAM_WEIGHT_BUSY_LAST``. Weight words from ``wt_`` are written at any other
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
cancelled or not, it moves to the beam after the latest capture whose window
has started or was dropped, which in steady operation is the next beam in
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

Bit *s* of ``GRAD_SCALE`` (``4'b1100``) makes inverse stage *s* of the
gradient divide by two, so only the last two stages scale. With fewer scaled
stages the gradient saturates on the first updates at -12 dBFS, and with more
it loses resolution near convergence. ``STEP_FRAC`` is 14.

Step range. ``STEP`` is unsigned, 0 to 65535, and 0 freezes the taps. Each
tap moves by ``step * 2^-17`` times the block's error and input correlation,
with samples normalized to full scale. At -12 dBFS input with the transmit
chain of the workload, a loop gain of 1 is a step of about 13,500, the loop
diverges above about 17,400, and 1024 (loop gain 0.08) converges in about 65
updates to -60.5 dB of residual error. One accumulator LSB is 2^-15 of unity,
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
reset, the last ``ALIGN`` write and the last change of that beam's enable
bit, the loop-back framer was locked for the whole window, and no loop-back
slot in the window was missing or off its phase. Writing ``ALIGN`` cancels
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
beam input and the loop-back pass through a framer (``fde_framer``) in the
top's south strip, which re-times the valid to the frame slot (every fourth
cycle) so that every beam is block-aligned whatever phase the router drives.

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
     - 1.0 ns, or 0.909 ns in the 1.1 GHz grade
     - datapath of every partition and the top
   * - fabric clock
     - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - AHB-Lite slave and the fabric copies of the registers

Modes are ``func`` and ``shift``. In ``func`` ``scan_en`` and ``scan_mode``
are 0. In ``shift`` ``scan_mode`` is 1, both clocks run at 10 ns and
``scan_en`` is timed as an input under the scan port budget.

``rst_n`` resets the sample domain and ``hresetn`` the fabric domain. Each
enters its own domain through ``fde_reset_sync`` (asynchronous assertion,
synchronous release). ``rst_n`` also enters the fabric domain, where the
synchronizer's output passes through a further ``fde_sync`` so that its
assertion is synchronous too. All other logic uses synchronous reset, and only
control state is reset. Partitions receive a registered, synchronous reset
from the top.

Minimum reset lengths: ``rst_n`` low for 40 ns (covers the fabric-side
synchronizers and the request returning low into ``clk``), ``hresetn`` low
for 20 ns. They hold at both speed grades, since ``hclk`` does not change
and the part of ``rst_n`` that waits for ``clk`` only gets shorter at 0.909 ns.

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

Release 2.0 adds a 1.1 GHz speed grade to the 1.0 GHz of the earlier releases. Both grades
run the function of release 1.1 cycle for cycle, from one set of layouts that is signed off
at both. The block is a drop-in for the chip at either grade: the outline, the pins and their
order are the same, and every port behaves in the same cycle of ``clk``. Only the length of
that cycle changes. Kadina-FDE interface (Timing at each speed grade) gives the figures that
the chip sees in nanoseconds at both grades.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``clk`` period in ``func``
     - 1.0 ns
     - 0.909 ns
   * - beam sample rate, one sample every four cycles
     - 250 MS/s
     - 275 MS/s
   * - ``hclk`` period, asynchronous to ``clk``
     - 2.0 ns
     - 2.0 ns
   * - both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - setup uncertainty on ``clk`` and on ``hclk``
     - 30 ps, 60 ps
     - 30 ps, 60 ps
   * - hold uncertainty
     - 10 ps
     - 10 ps
   * - corners
     - setup at SS with 5% OCV, hold at SS and FF
     - setup at SS with 5% OCV, hold at SS and FF
   * - stream ports: delay outside the block, share left to the block
     - 350 ps, 650 ps
     - 350 ps, 559 ps
   * - loop-back ports: outside, block
     - 500 ps, 500 ps
     - 500 ps, 409 ps
   * - AHB-Lite ports against ``hclk``: outside, block
     - 900 ps, 1,100 ps
     - 900 ps, 1,100 ps
   * - functional partition ports: the partition's share, the top's share
     - 250 ps, 750 ps
     - 250 ps, 659 ps
   * - maximum delay of the ``clk``/``hclk`` crossings and of the assertion of ``rst_n`` and
       ``hresetn``
     - 1,000 ps
     - 909 ps
   * - skew of ``clk`` over every flop and SRAM clock pin of both levels, insertion delay
     - 100 ps, 595 ps
     - 100 ps, 595 ps
   * - SLVT cells, hold buffers
     - at most 25% of cells, under 10% of cell area
     - at most 25% of cells, under 10% of cell area
   * - plain channels, outline
     - at most 12 um, at most 72,000 um2 at an aspect of 1.59 to 1.61
     - at most 12 um, at most 72,000 um2 at an aspect of 1.59 to 1.61
   * - static IR drop a rail (partition share, top share)
     - 2.5% (0.75%, 1.75%)
     - 2.5% (0.75%, 1.75%)
   * - SRAM power estimate of the requirements (64x28)
     - 1.5 mW (0.8 mW)
     - 1.65 mW (0.88 mW)
   * - block, output interval, latency from ``bin`` to ``bout`` pins
     - 768 cycles, 4 cycles, 1,558 to 1,561 cycles (at most 1,600)
     - 768 cycles, 4 cycles, 1,558 to 1,561 cycles (at most 1,600)
   * - weight update of each beam
     - every 8 blocks (6,144 cycles)
     - every 8 blocks (6,144 cycles)

The delays outside the block stay the same in picoseconds, so the block keeps 91 ps less of
each stream and loop-back cycle at 1.1 GHz. The SRAM power estimate scales with the clock.
Up to release 2.0.1 no SRAM power was added on top of the Liberty's, whose figure was the
higher one while every SRAM clock ran in every cycle (Design review, DR-10). From release 2.1
the SRAM clocks are gated (SRAM clock gating), so a lightly used macro's Liberty power falls
below the estimate. Sign-off's drop analysis therefore adds the estimate to each macro at
each grade, and the block's own power is sign-off's figure less those additions.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps 250 ps of every functional port's cycle at both grades, and the top takes
the rest: 750 ps at 1.0 GHz and 659 ps at 1.1 GHz. The partition's share is made of cell
delays, setup and uncertainty, and none of these shrink with the period (see Port budgets), so
the 91 ps come out of the top's share. One budget serves all four beam instances, since they
are one layout, and the adaptation partition has the same budget. The scan ports keep their
shift budgets of 4 ns, which do not depend on the grade.

Spare cycles
~~~~~~~~~~~~

Because no port may move by a cycle, a path that misses 0.909 ns can get an extra register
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

Three figures follow the grade, and each grade's constraints file sets them: the period of
``clk`` in ``func``, the crossing bound and the top's share of a partition port.
``constraints/grade_1g0.sdc`` carries the 1.0 GHz grade and ``constraints/grade_1g1.sdc`` the
1.1 GHz grade. The levels' own constraints (``constraints/fde_beam.sdc``, ``fde_adapt.sdc`` and
``fde_top.sdc``) hold everything else, the same at both grades, and stop with an error unless a
grade's file was read first. Every level is laid out once, against the 1.1 GHz constraints,
and sign-off runs that layout at each grade with a configuration of its own.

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
They are the same at both speed grades.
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
``ADAPT_EN`` bit in any later cycle up to the last window slot, and by a
window slot whose loop-back sample was missing, whose slot dropped an
off-phase valid, or that came while the loop-back framer was unlocked.
From release 2.2.1 the relock stop's clear raises the change flags of the bits that were 1,
at the same edge as a ``CTRL`` write would, so it clears the valid bit of those beams only.
``SKIP`` is set two cycles after the last slot of a window that is enabled
but not valid.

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
enabled. At the end of a window ``lpbk_sel`` names the beam after the latest
capture whose window has opened or been dropped, which in steady operation is
the next beam in the rotation. The first capture that starts after the write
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
then holds ``ahb_hreadyout`` low for six ``hclk`` cycles when the crossing is
free, and its write takes effect before the acknowledge is raised. The
acknowledge rises three ``clk`` cycles after the first ``clk`` edge that sees
the request, at most 4.0 ns after the request at 1.0 GHz and 3.6 ns at
1.1 GHz, and ``hclk`` samples it at its second edge after the request, 4 ns
after it. At 1.0 GHz the acknowledge can therefore meet that edge when the
edges of the two clocks nearly coincide, and the access then takes seven
cycles. At 1.1 GHz it always takes six. An access counts as pending at a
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
sign-off measures them. The plan put every flop and SRAM clock pin of both
levels near 540 ps after the top's ``clk`` pin, with 280 ps to each partition
clock pin and 260 ps inside. The built trees are shorter. In the flat timing of
the routed block the top's tree reaches the first cell inside each partition
at 122 to 170 ps at SS (74 to 105 ps at FF), and the registers of both levels
arrive between 299 and 324 ps at SS and between 185 and 194 ps at FF. The
partition SDC states 160 ps as the source latency of ``clk``. Since a budget
counts from the registers, the insertion delay drops out of it, and what is left for the budget to cover is the offset of a port
register from the mean and the wire between the pin and that register.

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
the table gets shorter with the period, so at 0.909 ns the partition keeps the
same 250 ps and the top gets 659 ps. The minimum delay is
0 in both directions: an input may change right at the mean arrival, and an
output must not change before it. Where a port register is clocked later than
the mean, hold buffers go on the side that is late.

The input share was 200 ps at first. On the routed partitions the input
paths then closed setup at SS and hold at FF within 3.5 ps of each other, and
sign-off's extraction left two of them 1.2 ps short of hold with no setup
slack for a hold buffer (see the run records), so the partition's share was
raised to 250 ps.

On the top's side, a top register that feeds a partition input has 750 ps
less its own clock-to-output (about 100 ps), so about 650 ps of wire and
repeaters, and about 559 ps at 0.909 ns. A partition output that feeds a top
register leaves 750 ps (659 ps) less that register's setup and uncertainty. A
net that ran from one partition straight into another would have the cycle
less both partitions' shares, 500 ps (409 ps), but every such exchange passes
a register in the top's north channel (the ``wt_`` and ``sp_`` pipes).

While scan shifts at 100 MHz, each partition's scan ports and ``scan_en``
leave 4 ns of the 10 ns cycle outside the partition. The top's scan pins
leave 3 ns outside the block, so the top has 1 ns between its pins and a
partition's in each direction.

The four beams are identical R0 placements with the same surroundings: stream
pins on the south edge above their own port registers in the south strip,
and adaptation pins on the north edge below the north channel. One budget
therefore holds in all four places. The outer beams, ``u_beam0`` and
``u_beam3``, have the longest routes to the adaptation partition, and the
top's 650 ps (559 ps at 0.909 ns) must cover those. The inner two see shorter
routes, which only matter for hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input max / min (ps)
     - Output max / min (ps)
     - Mode
   * - ``fde_beam``, ``fde_adapt``
     - all but the scan ports
     - 750 / 0, 659 / 0 at 0.909 ns
     - 750 / 0, 659 / 0 at 0.909 ns
     - func, shift
   * - ``fde_beam``, ``fde_adapt``
     - ``scan_in``, ``scan_out``
     - 750 / 0, 659 / 0 at 0.909 ns
     - 750 / 0, 659 / 0 at 0.909 ns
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
pin to the north edge 450 ps (359 ps at 0.909 ns).

Floorplan
---------

The block is laid out in one row: beams 0 and 1, the adaptation partition, beams 2 and 3.
Every wide stream enters and leaves on the south edge, straight below the beam that uses it,
and the fabric port, the clocks and the scan ports enter on the north edge. The partitions
are sized from their measured cell and SRAM areas at 52% utilization, and the top outline is
about 1.6 times as wide as it is high. This page derives those sizes. The layout scripts are in
``flow/``, with one settings file for each level (``flow/fde_beam.tcl``,
``flow/fde_adapt.tcl``, ``flow/fde_top.tcl``).

The figures below come from the synthesized netlists of the release.

Grid
~~~~

ASAP7 rows are 0.27 um high and sites 0.054 um wide. The scripts place every object on
these grids:

- Outlines are whole sites wide and whole rows high.
- SRAMs lie flush with the core edge on their outer side and at a multiple of 0.048 um in y,
  so that their M4 pins fall on M4 tracks. Their pins face the logic (the kit's SRAMs have
  all pins on one edge, so a west column is mirrored and an east column is not).
- Partitions sit at multiples of 0.432 um in x, the common multiple of the site and of the
  M5 track pitch (0.048 um), so that their pins stay on the top's tracks. Their y positions
  are whole rows.
- Pins lie on M5 tracks on the north and south edges. A row of pins is spread over whole
  tracks from its first pin, so the same row drawn in a partition and at the top lines up
  exactly.

Utilization counts cells, taps and SRAMs over the core area, with each flop counted as the
scan flop that replaces it. A partition's height follows from its width:

.. code-block:: text

   height = (cell area + SRAM area) / (0.52 * width - tap area per um of height)

rounded up to a whole row. Placement repair and the scan-enable tree then add about 0.7% of
the core.

SRAM keep-out
~~~~~~~~~~~~~

Rows stop 1.08 um (20 sites) short of an SRAM's sides and 0.54 um (two rows) short of its
top and bottom. On the pin side the 1.08 um leaves room for the M4 escapes of the pins and for
the via stacks in front of them, and keeps the hold buffers that the SRAM inputs will need
next to the pins rather than on them. Stacked SRAMs stand 1.08 um apart, which is inside both
keep-outs, so no short row is left between them.

All outer SRAMs are flush with the core edge, so no row is cut into a piece shorter than
14 um beside them. Every row piece also ends in a tap cell at both ends.

Beam partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after the scan swap, with taps
     - 2,844 um2
   * - SRAMs (5 x 128x64 at 361.2 um2, 8 x 64x28 at 87.8 um2)
     - 2,508 um2
   * - width (five feed pitches of the top's M7 straps, see below)
     - 54.0 um
   * - height at 52%, with two rows kept free at the north and south edges
     - 191.16 um (708 rows)
   * - utilization at the floorplan
     - 52.1%

The input ring (two 128x64) is stacked at the south-west corner and the output memory at the
south-east corner, above the stream pins. The weight memory is at the north-west corner and
the capture memory at the north-east corner, below the adaptation-side pins. The eight
working banks stand in two columns of four at mid-height, set 0 on the west edge and set 1 on
the east edge, with the engine between them. Between the 128x64 columns the rows are
54.0 - 2 x 16.72 - 2 x 1.08 = 18.40 um wide, and between the bank columns 22.58 um.

Pins: ``bin_*`` over the west half and ``bout_*`` over the east half of the south edge.
On the north edge ``wt_*`` over the weight memory, ``sp_*`` over the capture memory, and
between them ``rst_n``, ``frm_*``, ``sts_*``, the scan ports and ``clk`` at the middle.

Adaptation partition
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after the scan swap, with taps
     - 3,542 um2
   * - SRAMs (8 x 64x28, 4 x 256x34 at 375.1 um2, 256x128 at 1,404.5 um2, 128x64)
     - 3,968 um2
   * - width (243 x 0.432 um, see below)
     - 104.976 um
   * - height at 52%, with two rows kept free at the north and south edges
     - 137.70 um (510 rows)
   * - utilization at the floorplan
     - 52.4%

Its SRAMs are 321.6 um high in all, more than two edge columns of 136 um can hold, so the
small ones move to the middle. The channel-estimate memory (84 um high) and tap set 0 fill
the west edge (84 + 1.08 + 42 = 127.1 um), tap sets 1 to 3 the east edge
(3 x 42 + 2 x 1.08 = 128.2 um). The working banks stand in two facing columns in the middle,
16.2 um apart so that the rows between them are 14 um long, with the engine between them.
The error memory sits below the banks at the middle of the south edge, next to the
``err_*`` pins.

Pins: the beam side (``sp_*``, ``wt_*``), the channel-estimate writes ``ch_*``,
``cfg_step``, ``frm_block``, ``sts_*``, the scan ports and ``clk`` (middle) on the north
edge, ``err_*`` on the south edge.

Top
---

.. code-block:: text

    x:  0       54.0    108.0 114.912        219.888 226.8   280.8    334.8
        +-------------------------------------------------------------+  209.52
        |              north channel (AHB, registers, pipes)          |
        +--------+--------+---+---------------+---+--------+---------+  197.64
        |        |        |   |    u_adapt    |   |        |         |
        | beam 0 | beam 1 |   |               |   | beam 2 | beam 3  |
        |        |        |   +---------------+   |        |         |   59.94
        |        |        |   | ref. | top | ref|  |        |         |
        +--------+--------+---+---------------+---+--------+---------+    6.48
        |              south strip (stream port registers)            |
        +-------------------------------------------------------------+    0

The outline follows from the partitions at 52%, channels of at most 12 um and a north channel
sized to its buses:

- The beams stand at multiples of the feed pitch P = 10.8 um (25 x 0.432 um), so that the
  top's M7 pairs cross all four at the same places and one power run serves all four. The
  beam is 5P = 54.0 um wide. Beam 2 starts at 21P = 226.8 um and beam 3 at 26P = 280.8 um.
- The adaptation partition and its two columns fill 11 feed pitches (118.8 um) between
  beam 1 and beam 2. At 104.976 um (243 x 0.432 um) it leaves columns of
  (118.8 - 104.976) / 2 = 6.912 um, which carry the clock trunk and the repeaters of the
  north-south nets. A soft placement blockage keeps other logic out of them.
- The two 256x64 reference memories (42 um high) stand on the south strip below the
  adaptation partition, at its west and east ends with their pins turned to the middle. The
  partition stands at the north end of the band, so the gap between them is
  191.16 - 137.70 - 42 = 11.46 um (59.94 - 48.48 um), rounded to rows. The space between
  the two memories holds the reference delay's control, the loop-back framer and the error
  path.
- The south strip is 6.48 um (24 rows), enough for the stream port registers and framers at
  about 20% density.
- The north channel carries the buses between the adaptation partition and the beams on M4
  and M6. Its busiest cut lies beside the adaptation partition. There each beam's outputs
  on its north edge (``sp_data`` and ``sts_init_done``, 65 wires) run on wires of their own
  to the return multiplexer, and the inputs of both beams on that side (84 wires: ``wt_*``,
  ``sp_rd``, ``sp_addr``, ``frm_*``, ``rst_n`` and ``scan_en``) can share one bus up to each
  beam's own pipe registers. That is 84 + 2 x 65 = 214 wires. At half of the M4 and M6
  tracks (20.83 and 15.63 a um), since the channel's own cells, pins and straps take the
  rest, they need 214 / 18.23 = 11.74 um, or 11.88 um in whole rows.

That gives 4 x 54.0 + 118.8 = 334.8 um by 6.48 + 191.16 + 11.88 = 209.52 um (776 rows),
70,147 um2 with an aspect of 1.598, inside the outline goals (at most 72,000 um2, aspect 1.59
to 1.61). The beams can grow by about 2.5% in height before the area goal is passed, so the
partitions are held at 52%. The floorplan script derives the north channel in this way and
refuses an outline outside the aspect range. A trial global route of the placed top
(``build/fde_top/logs/place_detail.log``) uses 21% of M4 and 19% of M6 over the whole die,
with no edge over its capacity; its tightest spot, at 98% of what detailed routing can fill,
lies in the north channel above the adaptation partition's west pins. Beams 0 and 1, and 2
and 3, abut.

Pins: each beam's ``bin<b>_*`` and ``bout<b>_*`` stand directly below the beam's own
``bin_*`` and ``bout_*`` pins, in the same order (west to east: beam 0, beam 1, loop-back,
beam 2, beam 3), and the loop-back pins below the reference delay. ``clk`` is at the middle
of the north edge, with ``rst_n`` beside it and the AHB port and ``hclk`` to the west. Each
scan port that feeds a partition stands straight above that partition's pin, and the top's
own chains, ``scan_en`` and ``scan_mode`` east of the adaptation partition's scan pins.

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
and those via sites are the partition's feed points in its own drop analysis. Each M7 pair
(VDD and VSS, 0.536 um apart) is centred in its half feed pitch. From a beam's west edge VDD
lies at 2.16 um and VSS at 3.24 um, then every 5.4 um. For the adaptation partition, at
x = 114.912 um, they fall at 0.648 um (VDD) and 1.728 um (VSS) from its west edge. The sites
are read from the routed top by ``flow/feed_sites.tcl``, which writes them into the
partitions' sign-off files and checks that all four beams see the same sites.

The drop along an M6 strap between two feed points is the part of the partition's share that
the feed points decide. A strap 0.288 um wide has about 1.3 ohm/um and carries a band as high
as its pitch. A column of four working banks draws about 0.041 mA/um2 (2.84 mW each at the
Liberty's figures). Fed from both ends over a span *f*, a strap of pitch *p* drops
J p R f^2 / 8, and fed from one end over a length *d*, J p R d^2 / 2:

.. list-table::
   :header-rows: 1

   * - Grid
     - Between feed points
     - Edge to first feed point
   * - M6 at 5.4 um, one M7 strap of each net every 10.8 um (edge up to 8.1 um)
     - 4.2 mV
     - 9.4 mV (1.3%)
   * - M6 at 2.7 um, M7 pairs every 5.4 um (edge up to 3.24 um)
     - 0.5 mV
     - 0.8 mV (0.11%)

The first grid would break the partition's 0.75% share at beam 0's west edge on its own. On
the second, the drop along M6 adds about 0.1% to the 0.52% that the routed partitions
measured through their M5 straps and the SRAMs' M4 pins, for about 0.63%. The M6 straps run
at 2.7 um over the whole partition, which takes about a quarter of its M6 tracks. Fed only at
the via sites, the routed partitions measure 0.488% (beam) and 0.460% (adaptation partition)
on their worse rail, and the top 0.421% (``runs/release-1.0.rst``). The denser M6 grid
lowered the drop at the banks as well, so the estimate above is pessimistic.

These figures are for 1.0 GHz. Switching power grows with the clock, so at 1.1 GHz each
drop above is up to a tenth higher. The estimate for the second grid then comes to about
0.69%, still inside the 0.75% share.

The top is fed over its M9 supply pins. This is the block-level assumption: the chip's grid
above delivers the supply to every M9 strap, and its own drop belongs to the chip's budget,
not to this block's. A bump array feeding the kit's M8 and M9 alone would hold the top's
1.75% share only near a 40 um micro-bump pitch for each net (about 1.4% to 2.4% with the M7
segment, the M6-M7 vias and the M8 run at a bank column), and not at a flip-chip C4 pitch of
150 um, where spreading alone reaches about 15% at the block's 242.6 mW at 1.0 GHz. The integration
notes state this as a requirement on the chip's grid.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um,
since the default arrays break the kit's via spacing rules above M6.

Scan
~~~~

Plain flops are replaced by ``SDFHx1`` after the floorplan, with the enable on ``scan_en``.
After a first global placement each clock's flops are cut into vertical strips, one for each
declared chain. A chain runs down the west half of its strip and back up the east half, so
both ends are near the scan ports on the north edge. Each scan output gets a buffer near its
pin. A synchronizer's first stage (a flop fed straight from another clock or from a flop with
an asynchronous reset) is never the last flop of a chain. ``SDFHx1`` has only QN, so each
flop inverts the shifted data. The chains are listed in order in
``build/<level>/reports/scan_chains.txt``.

``scan_en`` gets a buffer tree: a buffer at the middle of each 10 um square of loads, then one
for each 40 um square of those buffers, and so on until the port drives at most twelve.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops on chains
     - Chains
     - Longest chain
   * - beam
     - 2,204
     - 8 on ``clk``
     - 276
   * - adaptation
     - 3,240
     - 8 on ``clk``
     - 405
   * - top
     - 2,145
     - 3 on ``clk``, 1 on ``hclk``
     - 672

The spare flops of the islands (28 in the beam, 32 in the adaptation partition, 56 at the
top) are scan flops on no chain, so that a metal-only fix can take one without breaking a
chain. The floorplan and scan rule names them as its one exception, and the chain lengths
are those of release 2.1. Release 2.2.1 uses one of the top's spare flops for
``RELOCK_STOP`` (Spare cells and revision field). It stays on no chain as a functional flop,
and the chains and their lengths do not change.
