Kadina-FDE interface
====================

This page gives what is seen at the ports and registers of ``fde_top``,
enough to verify the block from outside. The specification gives the
arithmetic and the internal schedules.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Use
   * - ``clk``
     - 1
     - in
     -
     - east
     - sample clock, 1.0 or 1.1 GHz by speed grade
   * - ``rst_n``
     - 1
     - in
     - async
     - east
     - sample-domain reset, active low
   * - ``hclk``
     - 1
     - in
     -
     - east
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - async
     - east
     - fabric-domain reset, active low
   * - ``ahb_*``
     -
     -
     - ``hclk``
     - east
     - AHB-Lite slave (below)
   * - ``bin<b>_valid``, ``bin<b>_i``, ``bin<b>_q``
     - 1, 16, 16
     - in
     - ``clk``
     - west
     - beam *b* input, one valid every four cycles
   * - ``bout<b>_valid``, ``bout<b>_i``, ``bout<b>_q``
     - 1, 16, 16
     - out
     - ``clk``
     - west
     - beam *b* output
   * - ``lpbk_valid``, ``lpbk_i``, ``lpbk_q``
     - 1, 16, 16
     - in
     - ``clk``
     - west
     - loop-back capture of the beam that ``lpbk_sel`` names
   * - ``lpbk_sel``
     - 2
     - out
     - ``clk``
     - west
     - beam to be switched onto the loop-back
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - ``clk``
     - east
     - scan enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - ``SCAN_CHAINS``
     - in, out
     - chain's clock
     - east
     - scan chains

Streams
-------

A stream sample is 16-bit two's complement I and Q with a valid. The router
drives one valid every four cycles at any phase of its choice. The block
re-times each input to its frame (see the specification, Framing) and never
back-pressures.

- The first valid after the sample-domain reset sets the stream's phase.
- A valid at another phase is dropped and sets the stream's PHASE status bit.
  Four consecutive valids at one new phase relock the stream (RELOCK bit),
  and the fourth is used.
- Once the stream has locked, a frame slot without a sample takes a zero
  sample and sets the MISSING bit. Before lock every slot takes zero.
- Valids before the reset's initialization is done are ignored.

Each output stream gives one valid every four cycles from frame cycle 21 of
block 0 (``TOP_OUT_FIRST`` - 1,536) onwards, at a fixed cycle of the frame,
whatever the input does. The
first two block periods carry zeros from initialization. The latency from ``bin<b>`` to ``bout<b>``, port registers included,
is ``LATENCY_CYCLES`` plus the stream's phase offset (0 to 3 cycles), as given
in the specification.

Loop-back. ``lpbk_sel`` names the beam whose capture window is open or comes
next. It changes in the cycle after a window's last loop-back sample is
taken, so the switch outside has 766 cycles before the first loop-back valid
of the next window may be on the pins.
The loop-back input is framed like a beam input, with its own status bits.
A relock of the loop-back can stop adaptation (see Relock stop).

AHB-Lite slave
--------------

The slave accepts 32-bit accesses (``ahb_hsize`` = 2) at word-aligned
addresses. ``ahb_htrans`` IDLE and BUSY get a zero-wait OKAY. Every register
but ``ID`` lives in the sample domain, so an access to it crosses to ``clk``
and back, and the slave holds ``ahb_hreadyout`` low until the access is done
(six wait states of ``hclk``, more in the cases given in Timing at each speed grade). ``ID`` is
answered without wait states. The value read
is the one in effect in the sample domain when the access was served, and a
write is in effect when its OKAY is given.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low, both
with ``ahb_hresp`` high. ERROR is given, and the access has no effect, for:

- a size other than 32 bits, or an address that is not word-aligned;
- an address outside the map, or a write to a read-only register;
- any access but ``ID`` while the sample domain is in reset or its
  initialization is not done;
- an access that is pending when the sample-domain reset is asserted, unless
  its acknowledge was already crossing back: such an access ends with OKAY
  or ERROR, the order being free, and a write among them is undone by the
  reset either way.

An access counts as pending at a sample-domain reset if it has not completed
by the third ``hclk`` edge after ``rst_n`` falls. A transfer that arrives in
the last two ``hclk`` cycles of the slave's own reset release after
``hresetn`` rises gets ERROR.

Size, alignment, address and read-only errors are decided in ``hclk`` without
a crossing. ``CH_ADDR`` is write-only, so a read of it gets ERROR. If ``clk``
stops while ``rst_n`` is high, an access to a sample-domain register waits
until ``clk`` runs again, so the chip must hold ``rst_n`` low whenever it
stops ``clk``. The synchronizers that bring ``INIT_DONE`` and ``rst_n`` into
``hclk`` have no reset, so ``hresetn`` alone does not make sample-domain
accesses fail.

``ahb_hrdata`` is zero except in the last cycle of an OKAY read.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46441003
     - [31:16] 0x4644, [15:8] ``COEF_W``, [7:0] revision 3
   * - 0x004
     - ``CTRL``
     - RW
     - 0x10
     - [3:0] ``ADAPT_EN``, adaptation enable of beam 0 to 3; [4] ``RELOCK_STOP``, at 1
       a loop-back relock clears ``ADAPT_EN`` (see Relock stop)
   * - 0x008
     - ``STEP``
     - RW
     - 0
     - [15:0] step size of the tap update
   * - 0x00C
     - ``ALIGN``
     - RW
     - 0
     - [8:0] loop-back samples skipped before a capture window
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``INIT_DONE`` (RO); [7:4] ``IN_MISSING``; [11:8] ``IN_PHASE``;
       [15:12] ``IN_RELOCK``; [16] ``LPBK_MISSING``; [17] ``LPBK_PHASE``;
       [18] ``LPBK_RELOCK``; [19] ``ADAPT_STOP``, adaptation stopped by a loop-back
       relock; [23:20] ``SKIP``, an update not run because its capture was not valid
   * - 0x014
     - ``UPDATES``
     - RO
     - 0
     - [8b+7:8b] weight sets sent to beam *b*, modulo 256
   * - 0x018
     - ``FRAME``
     - RO
     - 0
     - [15:0] global block count *g*, modulo 65536
   * - 0x020 to 0x02C
     - ``CH_DATA0`` to ``CH_DATA3``
     - RW
     - 0
     - channel estimate of bin *k* + 64 *j* for ``CH_DATAj``: [31:16] I,
       [15:0] Q, 16-bit coefficient fields (1.0 = 0x4000)
   * - 0x030
     - ``CH_ADDR``
     - WO
     -
     - [7:6] beam, [5:0] *k*; the write stores ``CH_DATA0`` to ``CH_DATA3``
       as one table word
   * - 0x040 to 0x04C
     - ``ERR_ENERGY0`` to ``ERR_ENERGY3``
     - RO
     - 0
     - [31:0] error energy of beam *b*'s latest valid window for
       ``ERR_ENERGYb``, scaled and saturated as the specification gives
       (Adaptation, Error energy)

Unused bits read as zero and are ignored on write. Writing ``CH_ADDR`` while
an update reads the channel-estimate table is allowed: the table write waits
for a cycle that the update leaves free (at most two cycles), and the update
uses the old or the new word of that address depending on which comes first.
The order is free, and software that needs a defined estimate for an update
writes the table while adaptation of that beam is off.

A write to ``ALIGN`` cancels every capture in flight, and a change of a
beam's ``ADAPT_EN`` bit marks that beam's captures in flight as not valid
(in flight: the cycles that the specification gives under Timing). The
updates that they would have fed are not run (``SKIP`` where the beam is
enabled and the capture's window ends or is dropped; a capture whose window
start under the new ``ALIGN`` has already passed gets no window and sets no
``SKIP``). Writing ``CTRL`` with a beam's bit unchanged has no effect on that
beam. A loop-back that has not locked makes every window not valid.

A bit of ``ADAPT_EN`` changes either by a ``CTRL`` write or by the clear that a
loop-back relock makes while ``RELOCK_STOP`` is 1, and both have the same effect
on the beam's captures. Every ``CTRL`` write also writes ``RELOCK_STOP`` from
bit 4, so software that enables adaptation and keeps the stop writes bit 4 as 1
(0x1F enables every beam).

``STATUS`` bits are set by the hardware and cleared by writing 1. When a
clear and a new event meet in one cycle, the bit stays set.

Error energy
------------

``ERR_ENERGYb`` lets software see how far the adaptation of beam *b* has
converged. It is loaded at the last sample of each of the beam's capture
windows, with the energy of that window's 192 error samples, if and only if
the window is valid at that sample. The validity is the one that decides
whether the update runs or ``SKIP`` is set: no ``ALIGN`` write and no
change of the beam's ``ADAPT_EN`` bit was served in the cycles that the
specification gives (Timing), and no loop-back slot of the window was missing,
off its phase or unlocked.
The load does not depend on ``ADAPT_EN`` itself. In every other case the
register keeps its value:

- A capture cancelled by an ``ALIGN`` write before its window opens, and a
  window dropped because another was open, stream no error samples and load
  nothing.
- An ``ALIGN`` write, a change of the beam's ``ADAPT_EN`` bit or a bad
  loop-back slot during the window makes it not valid, so it loads nothing.
  Where the beam is enabled, the update is skipped and ``SKIP`` is set as
  usual.
- A beam whose ``ADAPT_EN`` bit is 0 goes on loading its register from each
  valid window, so software can read the residual error of a beam before it
  enables adaptation.

A read that the sample domain serves in the cycle that loads the register
returns the previous value, and a read served in any later cycle returns the
new one (the specification gives the cycle under Timing). A read always
returns the whole 32-bit value of one window. A write to ``ERR_ENERGY0`` to
``ERR_ENERGY3`` gets ERROR like any write to a read-only register.

``rst_n`` clears the four registers and the window in progress, so a window
cut by the reset loads nothing, and the first load after the reset comes from
the first valid window that starts after it. ``hresetn`` alone leaves the
registers unchanged.

Relock stop
-----------

The loop-back framer relocks when the loop-back returns at a new frame phase
(see Streams). The loop-back latency then moves by up to three cycles, so a
window slot can take the loop-back sample one before or one after the sample
that it took until then, while ``ALIGN`` keeps its old value. Adaptation would
go on from an error of a reference and a loop-back one sample apart, and the
weights would move away from the solution. The relock stop prevents this.

While ``RELOCK_STOP`` is 1, a relock of the loop-back acts at the same edge at
which it sets ``LPBK_RELOCK``:

- Every ``ADAPT_EN`` bit is cleared. The bits that were 1 before the cycle
  change, and their captures in flight are treated as if a ``CTRL`` write had
  cleared them. The bits that were 0 do not change, and their captures are not
  affected.
- ``ADAPT_STOP`` is set if, had there been no relock, some ``ADAPT_EN`` bit
  would be 1 after the cycle. The value that counts is the one before the
  cycle, or the one that a ``CTRL`` write served in that cycle gives. A relock
  while every bit is off, and stays off, leaves ``ADAPT_STOP`` as it was.

While ``RELOCK_STOP`` is 0, a relock sets ``LPBK_RELOCK`` and nothing else, as
in release 2.2. A relock of a beam input, ``LPBK_MISSING`` and ``LPBK_PHASE``
never change ``ADAPT_EN`` or ``ADAPT_STOP``, and the loop-back's first lock
after reset is not a relock. ``ADAPT_STOP`` is cleared by writing 1, like every
``STATUS`` bit. ``rst_n`` clears it and sets ``RELOCK_STOP`` to 1, and
``hresetn`` alone changes neither.

Only one register access is served in a cycle. A relock can meet one of the
accesses below, and the value of ``RELOCK_STOP`` that decides the relock is
always the one before the cycle.

.. list-table::
   :header-rows: 1

   * - In the relock cycle
     - Outcome
   * - ``CTRL`` write, ``RELOCK_STOP`` 1 before the cycle
     - ``ADAPT_EN`` ends 0 whatever the write gives. Only the bits that were 1
       before the cycle change, so a bit that the write tries to set from 0 does
       not change, and that beam's capture in flight stays valid.
       ``ADAPT_STOP`` is set if the written ``ADAPT_EN`` is not 0, and a write of
       0 leaves it as it was. ``RELOCK_STOP`` takes the written bit 4, so a write
       that clears it still loses the enables.
   * - ``CTRL`` write, ``RELOCK_STOP`` 0 before the cycle
     - The relock changes nothing. The write takes effect as in any other
       cycle, and a bit 4 of 1 acts only on later relocks.
   * - ``STATUS`` write of 1 to ``ADAPT_STOP``
     - ``ADAPT_STOP`` stays set if the relock sets it, and is cleared if the
       relock does not (``RELOCK_STOP`` 0, or every ``ADAPT_EN`` bit 0).
   * - read of ``CTRL`` or ``STATUS``
     - The read returns the values before the cycle. A later read shows the
       cleared ``ADAPT_EN`` and the set ``LPBK_RELOCK`` and ``ADAPT_STOP``.

While ``RELOCK_STOP`` is 1, the loop-back of every beam must return at one
frame phase, and that phase must hold through each loop-back switch. A system
whose transmit chains return at different phases relocks after every switch of
``lpbk_sel``, and must write ``RELOCK_STOP`` as 0. Otherwise each switch stops adaptation.
Even if software enabled the beams again each time, no update would run, since
a capture's window ends more than 2,300 cycles after the capture begins, and
the switches come every 1,536 cycles.

After a stop, software finds the alignment again with adaptation off and then
enables it. ``ERR_ENERGYb`` loads from every valid window whatever ``ADAPT_EN``
is, so it can judge each value of ``ALIGN``:

1. Read ``STATUS``. ``ADAPT_STOP`` at 1 means that a relock has cleared
   ``ADAPT_EN``. Write 0x00040000 to ``STATUS`` to clear ``LPBK_RELOCK``.
2. Leave ``ADAPT_EN`` at 0 and write ``ALIGN`` with one candidate. The
   candidates are the value that ``ALIGN`` held at the stop and the values one
   step above and below it.
3. Read ``FRAME`` and wait until it reads 14 more than that. Each beam has
   then loaded ``ERR_ENERGYb`` from a window that started after the ``ALIGN``
   write, at any ``ALIGN``. Read ``ERR_ENERGY0`` to ``ERR_ENERGY3``.
4. Repeat steps 2 and 3 for each candidate, and write ``ALIGN`` with the one
   that gave the lowest energies.
5. Write 0x00080000 to ``STATUS`` to clear ``ADAPT_STOP``, then write ``CTRL``
   with the ``ADAPT_EN`` bits and bit 4 at 1.
6. Read ``STATUS``. If ``LPBK_RELOCK`` is 1, the loop-back relocked during the
   sequence. Write 0x10 to ``CTRL`` and start again from step 1.

Step 6 reads ``LPBK_RELOCK`` because a relock while every ``ADAPT_EN`` bit is 0
sets no ``ADAPT_STOP``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Other domain
   * - ``rst_n`` alone
     - 40 ns
     - every sample-domain register to its reset value (``RELOCK_STOP`` to 1,
       ``ADAPT_STOP`` to 0), the frame, every partition; then runs
       initialization
     - a pending AHB access ends with ERROR; later sample-domain accesses get
       ERROR until ``INIT_DONE``
   * - ``hresetn`` alone
     - 20 ns
     - the AHB slave and its side of the crossing
     - streams and adaptation go on, and every sample-domain register, the
       relock stop's two bits included, keeps its value; a write in flight
       takes effect or not, and the order is free
   * - both
     - 40 ns
     - everything
     -

After ``rst_n`` rises, initialization takes about 300 cycles and the first
block period starts when it is over. Until then every sample-domain access
gets ERROR, so ``INIT_DONE`` is only ever read as 1.

Timing at each speed grade
--------------------------

The block comes in two speed grades from the same layouts, with ``clk`` at 1.0 ns (1.0 GHz)
or at 0.909 ns (1.1 GHz). Every port behaves in the same cycle of ``clk`` at both grades, so
each figure that this page and the specification give in cycles holds at both, and only its
length in time changes. The streams run at a quarter of ``clk``, 250 MS/s or 275 MS/s. The
figures that the chip sees in time are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles of ``clk``
     - 1.0 GHz
     - 1.1 GHz
   * - stream sample period, one valid every four cycles
     - 4
     - 4 ns
     - 3.636 ns
   * - block period of 192 samples
     - 768
     - 768 ns
     - 698.1 ns
   * - latency from the ``bin<b>`` pins to the ``bout<b>`` pins, by phase offset
     - 1,558 to 1,561
     - 1.558 to 1.561 us
     - 1.416 to 1.419 us
   * - latency limit
     - 1,600
     - 1.600 us
     - 1.454 us
   * - zeros on every output after initialization (two block periods)
     - 1,536
     - 1.536 us
     - 1.396 us
   * - spacing of successive capture windows
     - 1,536
     - 1.536 us
     - 1.396 us
   * - capture window, first to last loop-back slot
     - 765
     - 765 ns
     - 695.4 ns
   * - ``lpbk_sel`` stable before the next window's first loop-back valid
     - 766
     - 766 ns
     - 696.3 ns
   * - one step of ``ALIGN`` (one loop-back sample)
     - 4
     - 4 ns
     - 3.636 ns
   * - ``ALIGN`` from 0 to 511
     - 2,044
     - 2.044 us
     - 1.858 us
   * - longest loop-back delay that ``ALIGN`` can align
     - 2,042
     - 2.042 us
     - 1.856 us
   * - weight update of each beam, one capture every eight block periods
     - 6,144
     - 6.144 us
     - 5.585 us
   * - ``UPDATES`` of one beam wraps, at one update every eight block periods
     - 1,572,864
     - 1.573 ms
     - 1.430 ms
   * - ``FRAME`` wraps (65,536 block periods)
     - 50,331,648
     - 50.33 ms
     - 45.75 ms
   * - initialization after ``rst_n`` rises
     - about 300
     - about 300 ns
     - about 273 ns

The minimum reset lengths are given in time and are the same at both grades. The 40 ns of
``rst_n`` are 40 cycles of ``clk`` at 1.0 GHz and 44 at 1.1 GHz, and 20 cycles of ``hclk``.
The 20 ns of ``hresetn`` are 10 cycles of ``hclk``.

``hclk`` stays at 2.0 ns (500 MHz) in both grades and is asynchronous to ``clk``. The ratio of
the two clocks is therefore not fixed: one ``hclk`` cycle is 2.0 cycles of ``clk`` at 1.0 GHz
and 2.2 at 1.1 GHz, and at either grade the phase between them drifts. Only the wait states of
a register access depend on it. A sample-domain access takes six wait states of ``hclk``
(12 ns) at 1.1 GHz, and six at 1.0 GHz, or seven when the edges of the two clocks nearly
coincide, because the acknowledge can then meet the ``hclk`` edge that samples it. One whose
address phase comes at the edge that completes another sample-domain access, with no idle
cycle between, takes one more at 1.0 GHz and six or seven at 1.1 GHz, because it first waits
for that access's acknowledge to fall (see the specification, Timing).
