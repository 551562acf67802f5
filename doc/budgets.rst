Port budgets
------------

Every partition port is registered just inside the partition: an input goes
straight into a flop, and an output comes straight from one. A path between a
partition and the top therefore has one register at each end, and the budget
only decides how the cycle is split between the two levels. We give the top
most of it, because its wires are long and the partition's are not.

Budgets count from the mean clock arrival at the partition's registers, as
sign-off measures them. The clock plan puts every flop and SRAM clock pin of
both levels near 540 ps after the top's ``clk`` pin: the top's tree reaches
each partition clock pin at about 280 ps, and the partition's own tree adds
about 260 ps. The partition SDC states those 280 ps as the source latency of
``clk``. Since a budget counts from the registers, the insertion delay drops
out of it, and what is left for the budget to cover is the offset of a port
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
   * - partition's share of the 1,000 ps cycle
     - 200
     - 250
   * - left for the port register's offset from the mean and its wire
     - 70
     - 85

So the top gets 800 ps of an input's cycle and 750 ps of an output's, for
every functional port of ``fde_beam`` and ``fde_adapt``. The minimum delay is
0 in both directions: an input may change right at the mean arrival, and an
output must not change before it. Where a port register is clocked later than
the mean, hold buffers go on the side that is late.

On the top's side, a top register that feeds a partition input has 800 ps
less its own clock-to-output (about 100 ps), so about 700 ps of wire and
repeaters. A partition output that feeds a top register leaves 750 ps less
that register's setup and uncertainty. A net that ran from one partition
straight into another would have about 550 ps, but every such exchange passes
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
top's 700 ps must cover those. The inner two see shorter routes, which only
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
     - 800 / 0
     - 750 / 0
     - func, shift
   * - ``fde_beam``, ``fde_adapt``
     - ``scan_in``, ``scan_out``
     - 800 / 0
     - 750 / 0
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
pin to the north edge 450 ps.
