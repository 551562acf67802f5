# Adaptation partition, one instance in the middle of the top
# (sizes derived under Floorplan in the specification)

set signal_layers M2-M6
set clock_layers M4-M6

# Outline: the width fits the top's middle column. The height was sized for 52% utilization
# and is now fixed, since the top's outline and pins stay as they are.
set core_width 104.976
set die_height 137.70
set sizing_utilization 0.52

# Row keep-out around SRAMs, as in the beam
set halo_x 1.08
set halo_y 0.54

# Channel between the two bank columns, wide enough for rows that get taps
set engine_channel 16.2

# The channel estimates and the tap sets fill the west and east edges. The working banks stand
# in two columns facing each other across the engine, above the error memory, which takes the
# error stream from the south edge.
proc place_macros {} {
  set core [$::block getCoreArea]
  set middle [expr {([to_um [$core xMin]] + [to_um [$core xMax]]) / 2.0}]
  set taps [macros_matching *u_taps*]
  stack_macros west east south [lrange $taps 0 0]
  stack_macros west east north [macros_matching *u_chan_mem*]
  stack_macros east west north [lrange $taps 1 3]

  set error_memory [macros_matching *u_error_mem*]
  set error_master [[lindex $error_memory 0] getMaster]
  stack_macros [expr {$middle - [to_um [$error_master getWidth]] / 2.0}] west south $error_memory

  set banks [macros_of fakeram7_64x28]
  set bank_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
  set island [expr {[to_um [$core yMin]] + [to_um [$error_master getHeight]] + 2 * $::halo_y}]
  stack_macros [expr {$middle - $::engine_channel / 2.0 - $bank_width}] east $island [lrange $banks 0 3]
  stack_macros [expr {$middle + $::engine_channel / 2.0}] west $island [lrange $banks 4 7]
}

# Beam side on the north edge: channel-estimate writes over the channel-estimate memory,
# spectrum reads and weights toward the east, clock in the middle. The error stream enters
# on the south edge beside the error memory. Positions are shares of the edge.
proc place_ports {} {
  place_edge_pins north 0.01 0.40 {ch_valid ch_addr* ch_data*}
  place_edge_pins north 0.405 0.495 {rst_n frm_block cfg_step* sts_*}
  place_edge_pins north 0.5 0.5 {clk}
  place_edge_pins north 0.505 0.545 {scan_en scan_in* scan_out*}
  place_edge_pins north 0.55 0.77 {sp_rd sp_beam* sp_addr* sp_data*}
  place_edge_pins north 0.775 0.99 {wt_valid wt_beam* wt_addr* wt_data*}
  place_edge_pins south 0.12 0.38 {err_*}
}

# Power as in the beam
set strap_pitch_m5 1.8
set strap_pitch_m6 2.7

# Scan chains by clock, as many as the RTL declares
set scan_chains {clk 8}

set place_density 0.60

# Spare islands, each a target point in um that the placement stage moves to the nearest spot
# that the rules allow: two in the engine channel, four around the bank columns and the error
# memory, and a 3 x 3 grid over the open rows north of the banks, with one more by the pins
set spare_engine [expr {$core_width / 2}]
set spare_islands [dict create \
  engine_0 [list $spare_engine 30.0] \
  engine_1 [list $spare_engine 45.0] \
  banks_west [list 21.0 37.0] \
  banks_east [list 84.0 37.0] \
  south_west [list 27.0 12.0] \
  south_east [list 80.0 12.0]]
foreach {column x} {0 30.0 1 56.0 2 82.0} {
  foreach {row y} {0 62.0 1 88.0 2 114.0} {
    dict set spare_islands north_${row}_$column [list $x $y]
  }
}
dict set spare_islands pins [list $spare_engine 132.0]
