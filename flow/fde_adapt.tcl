# Adaptation partition, one instance in the middle band of the top, against the east channel
# (sizes derived under Floorplan in the specification)

set signal_layers M2-M6
set clock_layers M4-M6

# Outline: 390 rows high, since 389 rows read over 52% at the floorplan, and 137.70 um of rows
# between the two pin margins. The landscape core turned (136.62 um of rows) read 52.14% with
# the spares, since the memories break more rows and so take more end caps. At 138.78 um both
# edges also clear the top's M7 straps (specification, Power grid).
set die_width 138.78
set rows 390
set sizing_utilization 0.5173

# Row keep-out around SRAMs, as in the beam
set halo_x 1.08
set halo_y 0.54

# The channel-estimate memory stands this far in from the east edge, so that the M4 tracks of
# the edge stay free for the beam-side pins along its whole height
set east_strip 4.32

# Channel between the two columns of tap memories, and between the two bank columns
set taps_channel 10.8
set engine_channel 20.0

# Middle of the bank columns, east of the error memory
set engine_middle 79.5

# The error memory stands this far east of the second tap column, so that the 5 um in front of
# its pins (a spare island's reach) clear both tap memories beside the gap
set error_offset 6.08

# West end: the tap memories in two columns facing each other across the tap channel, two from
# the north and two from the south, which leaves a gap in the middle of the west edge for the
# error stream's pins; the error memory east of them, facing the gap. The working banks stand in
# two columns facing each other across the engine, and the channel-estimate memory at the east
# end from the north, facing the engine, with the beam-side pins beyond it.
proc place_macros {} {
  set core [$::block getCoreArea]
  set x0 [to_um [$core xMin]]
  set x1 [to_um [$core xMax]]
  set y0 [to_um [$core yMin]]
  set y1 [to_um [$core yMax]]
  set taps [macros_matching *u_taps*]
  set tap_width [to_um [[[lindex $taps 0] getMaster] getWidth]]
  stack_macros west east north [lrange $taps 0 0]
  stack_macros west east south [lrange $taps 1 1]
  set second [expr {$x0 + $tap_width + $::taps_channel}]
  stack_macros $second west north [lrange $taps 2 2]
  stack_macros $second west south [lrange $taps 3 3]

  set error_memory [macros_matching *u_error_mem*]
  set error_master [[lindex $error_memory 0] getMaster]
  stack_macros [expr {$second + $tap_width + $::error_offset}] west middle $error_memory

  set banks [macros_of fakeram7_64x28]
  set bank_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
  stack_macros [expr {$::engine_middle - $::engine_channel / 2.0 - $bank_width}] east middle [lrange $banks 0 3]
  stack_macros [expr {$::engine_middle + $::engine_channel / 2.0}] west middle [lrange $banks 4 7]

  set chan [macros_matching *u_chan_mem*]
  set chan_width [to_um [[[lindex $chan 0] getMaster] getWidth]]
  stack_macros [expr {$x1 - $::east_strip - $chan_width}] west north $chan
}

# East edge on M4, north to south: channel-estimate writes over the channel-estimate memory,
# the resets, frame strobe, step and status, the clock in the middle, the scan chains, then the
# spectrum reads and the weights toward the south. The error stream enters on the west edge in
# the gap between the tap memories. Positions are shares of the edge from the south.
proc place_ports {} {
  place_edge_pins east 0.99 0.60 {ch_valid ch_addr* ch_data*}
  place_edge_pins east 0.595 0.505 {rst_n frm_block cfg_step* sts_*}
  place_edge_pins east 0.5 0.5 {clk}
  place_edge_pins east 0.495 0.455 {scan_en scan_in* scan_out*}
  place_edge_pins east 0.45 0.23 {sp_rd sp_beam* sp_addr* sp_data*}
  place_edge_pins east 0.225 0.01 {wt_valid wt_beam* wt_addr* wt_data*}
  set die [$::block getDieArea]
  set middle [expr {[to_um [$die dy]] / 2.0}]
  spread_pins west [expr {$middle + 6.0}] [expr {$middle - 6.0}] {err_*}
}

# Power as in the beam
set strap_pitch_m5 1.8
set strap_pitch_m6 2.7

# Scan chains by clock, as many as the RTL declares
set scan_chains {clk 8}

set place_density 0.60

# Spare islands, each a target point in um that the placement stage moves to the nearest spot
# that the rules allow: one in the error stream's gap, two down the tap channel, three down
# the engine channel, and a grid over the open rows north and south of the banks and the
# error memory, and four down the west side of the channel-estimate memory, which keep the
# east strip beyond it within reach
set spare_islands [dict create \
  stream [list 8.0 52.65] \
  taps_0 [list 15.0 20.0] \
  taps_1 [list 15.0 85.0] \
  error_0 [list 40.0 20.0] \
  error_1 [list 40.0 85.0] \
  engine_0 [list 79.5 15.0] \
  engine_1 [list 79.5 52.65] \
  engine_2 [list 79.5 90.0] \
  banks_0 [list 62.0 20.0] \
  banks_1 [list 62.0 85.0] \
  banks_2 [list 97.0 20.0] \
  banks_3 [list 97.0 85.0] \
  chan_0 [list 110.0 44.0] \
  chan_1 [list 110.0 63.0] \
  chan_2 [list 110.0 82.0] \
  chan_3 [list 110.0 100.0] \
  south_0 [list 124.0 10.0] \
  south_1 [list 100.0 52.65] \
  pins [list 134.5 10.0]]
