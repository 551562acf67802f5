# Beam partition, four identical R0 instances at the top
# (sizes derived under Floorplan in the specification)

set signal_layers M2-M6
set clock_layers M4-M6

# Outline: the width is five feed pitches of the top's M7 straps. The height was sized for
# 52% utilization and is now fixed, since the top's outline and pins stay as they are.
set core_width 54.0
set die_height 191.16
set sizing_utilization 0.52

# Row keep-out around SRAMs: room for the pin escapes on M4 and the hold buffers at the pins
set halo_x 1.08
set halo_y 0.54

# Input ring and output memory at the south end above the stream pins, weight and capture
# memories at the north end below the adaptation pins, working banks beside the engine
proc place_macros {} {
  set banks [macros_of fakeram7_64x28]
  stack_macros west east south [macros_matching *u_ring*]
  stack_macros east west south [macros_matching *u_out*]
  stack_macros west east middle [lrange $banks 0 3]
  stack_macros east west middle [lrange $banks 4 7]
  stack_macros west east north [macros_matching *u_weight*]
  stack_macros east west north [macros_matching *u_capture*]
}

# Streams on the south edge, input under the ring and output under the output memory.
# Adaptation side on the north edge, weights over the weight memory and spectrum reads over
# the capture memory, clock in the middle. Positions are shares of the edge.
proc place_ports {} {
  place_edge_pins south 0.02 0.47 {bin_valid bin_i* bin_q*}
  place_edge_pins south 0.53 0.98 {bout_valid bout_i* bout_q*}
  place_edge_pins north 0.02 0.45 {wt_valid wt_addr* wt_data*}
  place_edge_pins north 0.455 0.495 {rst_n frm_block frm_capture sts_init_done scan_en}
  place_edge_pins north 0.5 0.5 {clk}
  place_edge_pins north 0.505 0.545 {scan_in* scan_out*}
  place_edge_pins north 0.55 0.98 {sp_rd sp_addr* sp_data*}
}

# Power: M5 and M6 straps, supply pins on M6. The partition is fed only where the top's M7
# pairs land on its M6 straps, every 5.4 um, so the drop along M6 between two such sites
# counts against the partition's share. The M5 pitch is set by the SRAMs, which draw most
# of the power through their M4 pins. At 5.4 um a working bank met only two or three straps
# of each net and dropped 6.5 mV, against 5.25 mV for the partition's share.
set strap_pitch_m5 1.8
set strap_pitch_m6 2.7

# Scan chains by clock, as many as the RTL declares
set scan_chains {clk 8}

set place_density 0.60

# Spare islands, each a target point in um that the placement stage moves to the nearest spot
# that the rules allow. One in the channel between the input ring and the output memory, two
# beside the second ring memory, two in the engine channel between the bank stacks, and the
# open bands between the memory groups in two columns and the middle. One more stands
# between the weight and capture memories.
set spare_west [expr {$core_width / 4}]
set spare_middle [expr {$core_width / 2}]
set spare_east [expr {3 * $core_width / 4}]
set spare_islands [dict create \
  ring_out [list $spare_middle 11.0] \
  ring_0 [list 30.0 33.0] \
  ring_1 [list 46.0 33.0] \
  south_band_0 [list $spare_west 56.0] \
  south_band_1 [list $spare_east 56.0] \
  south_band_2 [list $spare_middle 72.0] \
  engine_0 [list $spare_middle 89.0] \
  engine_1 [list $spare_middle 102.0] \
  north_band_0 [list $spare_west 122.0] \
  north_band_1 [list $spare_east 122.0] \
  north_band_2 [list $spare_middle 136.0] \
  north_band_3 [list $spare_west 150.0] \
  north_band_4 [list $spare_east 150.0] \
  memories [list $spare_middle 180.0]]
