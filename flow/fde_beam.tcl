# Beam partition, four identical R0 instances at the top, stacked north to south at one x
# (sizes derived under Floorplan in the specification)

set signal_layers M2-M6
set clock_layers M4-M6

# Outline: the landscape partition turned a quarter, 200 rows high. The rows stop five sites
# short of the west and east edges for the M4 pins, and the top row stays empty, since beams
# 0 and 1 and beams 2 and 3 abut. Sized from the measured area with the spares for 51.5 to 52%
# at the floorplan.
set die_width 191.16
set rows 200
set pin_margin_sites 5
set north_free_rows 1
set sizing_utilization 0.5185

# Row keep-out around SRAMs: room for the pin escapes on M4 and the hold buffers at the pins
set halo_x 1.08
set halo_y 0.54

# The weight and capture memories stand this far in from the east edge, so that the M4 tracks
# of the edge stay free for the 166 east pins along its whole height and their wires reach
# over the memories on M5 and M6
set east_strip 4.32

# Channel between the two input ring memories, where the ring's logic meets both pin edges
set ring_channel 10.8

# Channel between the two bank columns, where the transform engine stands
set engine_channel 20.0

# West end: the first input ring memory in the north-west corner and the output memory in the
# south-west corner, both facing east, with the stream pins in the gap between them; the second
# ring memory east of the first, facing it across the ring channel. East end: the weight memory
# in the north and the capture memory in the south, facing west. The working banks stand in two
# columns facing each other across the engine in the middle.
proc place_macros {} {
  set core [$::block getCoreArea]
  set x0 [to_um [$core xMin]]
  set x1 [to_um [$core xMax]]
  set middle [expr {($x0 + $x1) / 2.0}]
  set ring [macros_matching *u_ring*]
  set ring_master [[lindex $ring 0] getMaster]
  set ram_width [to_um [$ring_master getWidth]]
  stack_macros west east north [lrange $ring 0 0]
  stack_macros west east south [macros_matching *u_out*]
  stack_macros [expr {$x0 + $ram_width + $::ring_channel}] west north [lrange $ring 1 1]

  set banks [macros_of fakeram7_64x28]
  set bank_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
  stack_macros [expr {$middle - $::engine_channel / 2.0 - $bank_width}] east middle [lrange $banks 0 3]
  stack_macros [expr {$middle + $::engine_channel / 2.0}] west middle [lrange $banks 4 7]

  set east_x [expr {$x1 - $::east_strip - $ram_width}]
  stack_macros $east_x west north [macros_matching *u_weight*]
  stack_macros $east_x west south [macros_matching *u_capture*]
}

# West edge, on M4 in the gap between the first ring memory and the output memory, north to
# south in the beam router's order: the input stream (valid, then I and Q from bit 0), then the
# output stream in the same order. East edge on M4, north to south: weights over the weight
# memory, the resets, frame strobes and status, the clock in the middle, the scan chains, and
# the spectrum reads over the capture memory. Positions are in um from the south edge.
proc place_ports {} {
  set die [$::block getDieArea]
  set height [to_um [$die dy]]
  set ram_height 21.6
  set gap_south [expr {$ram_height + $::halo_y + 0.3}]
  set gap_north [expr {$height - $ram_height - $::halo_y - 0.3}]
  set gap_middle [expr {($gap_south + $gap_north) / 2.0}]
  spread_pins west $gap_north [expr {$gap_middle + 0.15}] {bin_valid bin_i* bin_q*}
  spread_pins west [expr {$gap_middle - 0.15}] $gap_south {bout_valid bout_i* bout_q*}

  place_edge_pins east 0.98 0.55 {wt_valid wt_addr* wt_data*}
  place_edge_pins east 0.545 0.505 {rst_n frm_block frm_capture sts_init_done scan_en}
  place_edge_pins east 0.5 0.5 {clk}
  place_edge_pins east 0.495 0.455 {scan_in* scan_out*}
  place_edge_pins east 0.45 0.02 {sp_rd sp_addr* sp_data*}
}

# Power: M5 and M6 straps, supply pins on M6. The partition is fed only where the top's M7
# pairs land on its M6 straps, every 5.4 um along each strap, so the drop along M6 between two
# such sites counts against the partition's share. The M5 pitch is set by the SRAMs, which
# draw most of the power through their M4 pins.
set strap_pitch_m5 1.8
set strap_pitch_m6 2.7

# Scan chains by clock, as many as the RTL declares
set scan_chains {clk 8}

set place_density 0.60

# Spare islands, each a target point in um that the placement stage moves to the nearest spot
# that the rules allow: one in the stream gap at the west end, two beside the ring channel and
# the output memory, three down the engine channel, and two columns of islands in each of the
# open bands between the memory groups, with one more between the weight and capture memories
set spare_islands [dict create \
  stream [list 9.0 27.0] \
  ring [list 23.2 44.0] \
  out [list 23.2 10.0] \
  ring_east [list 52.0 44.0] \
  west_band_0 [list 45.0 20.0] \
  west_band_1 [list 62.0 8.0] \
  west_band_2 [list 62.0 32.0] \
  engine_0 [list 95.58 6.0] \
  engine_1 [list 95.58 27.0] \
  engine_2 [list 95.58 48.0] \
  east_band_0 [list 128.0 8.0] \
  east_band_1 [list 128.0 30.0] \
  east_band_2 [list 128.0 48.0] \
  east_band_3 [list 152.0 15.0] \
  east_band_4 [list 152.0 40.0] \
  memories [list 178.0 27.0]]
