# Top: four beams stacked north to south at one x between the west strip and the east channel,
# with the adaptation partition and the top core in the middle band (sizes derived under
# Floorplan in the specification)

set signal_layers M2-M7
set clock_layers M4-M7
set blocks {fde_beam fde_adapt}

set halo_x 1.08
set halo_y 0.54

# M7 pairs land on the partitions' M6 straps every half feed pitch (flow/pdn.tcl). The beams
# share one x, so all four see their feed points at the same places.
set feed_pitch_m7 10.8

# West strip: the port registers of every stream, between the west edge and the beams
set west_strip 6.48

# Plain channels between the beam pairs and the middle band, south and north of it. They keep
# the middle band's origin on a 2.16 um grid in y, so that the partitions' east and west pins
# fall on the top's M4 tracks.
set south_channel 6.48
set north_channel 7.02
set origin_grid_y 2.16

# The adaptation partition's east edge stands west of the beams' by this much, so that both its
# edges clear the M7 straps by 0.81 um or more (specification, Power grid)
set adapt_east_inset 1.62

# The east channel carries the buses between the adaptation partition and the beams on M5 and
# M7, at half of their tracks, since the channel's own cells, pins and straps take the rest. Its
# busiest cut is beside the adaptation partition's north and south ends. Every beam's outputs
# cross it on wires of their own to the return multiplexer, while the inputs of both beams on
# that side are one shared bus up to the beams' own pipe registers beside them. The outline
# must then come out 0.6212 to 0.6289 times as wide as high.
set bus_track_share 0.5
set aspect_range {0.6212 0.6289}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Wires across the east channel's busiest cut from the signal pins on the east edges of two
# beams: all but the clock and the scan chains, whose ports stand straight east of them
proc east_bus_wires {} {
  set master [[ord::get_db] findMaster fde_beam]
  set half [expr {[$master getWidth] / 2}]
  set wires 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || $name eq "clk" || [string match scan_in* $name] || [string match scan_out* $name]} {
      continue
    }
    if {[[$mterm getBBox] xMin] > $half} {
      incr wires [expr {[$mterm getIoType] eq "OUTPUT" ? 2 : 1}]
    }
  }
  return $wires
}

proc tracks_per_um {layer} {
  set pitch [[[ord::get_db] getTech] findLayer $layer]
  return [expr {1.0 / [to_um [$pitch getPitch]]}]
}

proc east_channel_width {} {
  set wires [east_bus_wires]
  set tracks [expr {$::bus_track_share * ([tracks_per_um M5] + [tracks_per_um M7])}]
  return [list [snap_up [expr {$wires / $tracks}] $::row_height] $wires]
}

proc middle_band_y {} {
  lassign [master_size fde_beam] beam_width beam_height
  set y [expr {2 * $beam_height + $::south_channel}]
  set grid [expr {$y / $::origin_grid_y}]
  if {abs($grid - round($grid)) > 1e-6} {
    error "middle band at y = $y um is off the $::origin_grid_y um grid"
  }
  return $y
}

proc top_outline {} {
  lassign [master_size fde_beam] beam_width beam_height
  lassign [master_size fde_adapt] adapt_width adapt_height
  lassign [master_size fakeram_256x64] sram_width sram_height
  foreach channel [list $::south_channel $::north_channel] {
    if {$channel < 2 * $::halo_y || $channel > 12.0} {
      error [format "a channel of %.3f um between the bands" $channel]
    }
  }
  lassign [east_channel_width] east wires
  set width [expr {$::west_strip + $beam_width + $east}]
  set middle [expr {max($adapt_height, 2 * $sram_height + 4 * $::halo_y)}]
  set height [expr {4 * $beam_height + $::south_channel + $middle + $::north_channel}]
  set aspect [expr {$width / $height}]
  lassign $::aspect_range least most
  if {$aspect < $least || $aspect > $most} {
    error [format "outline %.3f x %.3f um has an aspect of %.3f" $width $height $aspect]
  }
  puts [format "top outline %.3f x %.3f um (%.0f um2, aspect %.4f), middle band %.2f um high, channels %.2f and %.2f um, east channel %.2f um for %d wires" \
    $width $height [expr {$width * $height}] $aspect $middle $::south_channel $::north_channel $east $wires]
  set box [list 0 0 $width $height]
  return [list $box $box]
}

# Beams 0 and 1 north of the middle band, 2 and 3 south of it, all R0 at one x beside the west
# strip, beam 0 northmost. The adaptation partition stands in the middle band against the east
# channel, and the reference delay memories in the top core west of it, one from the north and
# one from the south of the band, both facing the error formation, with the loop-back pins in
# the gap between them.
proc place_macros {} {
  lassign [master_size fde_beam] beam_width beam_height
  lassign [master_size fde_adapt] adapt_width adapt_height
  set beams [macros_of fde_beam]
  set adapt [lindex [macros_of fde_adapt] 0]
  set band_y [middle_band_y]
  set band_top [expr {$band_y + $adapt_height}]
  set beam_y [list [expr {$band_top + $::north_channel + $beam_height}] [expr {$band_top + $::north_channel}] \
    $beam_height 0.0]
  foreach beam $beams y $beam_y {
    set grid [expr {$y / $::origin_grid_y}]
    if {abs($grid - round($grid)) > 1e-6} {
      error "beam [$beam getName] at y = $y um is off the $::origin_grid_y um grid"
    }
    place_macro -macro_name [$beam getName] -location [list $::west_strip $y] -orientation R0 -exact
  }
  set beam_east [expr {$::west_strip + $beam_width}]
  set adapt_x [expr {$beam_east - $::adapt_east_inset - $adapt_width}]
  place_macro -macro_name [$adapt getName] -location [list $adapt_x $band_y] -orientation R0 -exact

  # The plain channels keep their rows for the clock trunk and the repeaters of east-west nets
  foreach y [list [expr {2 * $beam_height}] $band_top] height [list $::south_channel $::north_channel] {
    create_blockage -region [list $::west_strip $y $beam_east [expr {$y + $height}]] -soft
  }

  set reference [macros_matching *u_refdelay*]
  set column [expr {$::west_strip + $::halo_x}]
  stack_macros $column east [expr {$band_top - [to_um [[[lindex $reference 0] getMaster] getHeight]]}] \
    [lrange $reference 0 0]
  stack_macros $column east $band_y [lrange $reference 1 1]
}

# The top core west of the adaptation partition is no plain channel: it holds the reference
# delay memories and the top's error formation and scheduler, and the specification sizes it
# from the partition's width. The east channel holds the top's AHB-Lite slave, register file,
# frame timer and pipes, and is sized from its buses.
proc west_of_adapt {} {
  lassign [master_size fde_adapt] adapt_width adapt_height
  lassign [master_size fde_beam] beam_width beam_height
  return [expr {$beam_width - $::adapt_east_inset - $adapt_width + 1e-6}]
}

proc east_channel {} {
  return [expr {[lindex [east_channel_width] 0] + 1e-6}]
}

proc middle_band {} {
  lassign [master_size fde_adapt] adapt_width adapt_height
  return [expr {$::south_channel + $adapt_height + $::north_channel + 1e-6}]
}

set sized_channels {
  {u_adapt west {[west_of_adapt]} *refdelay*}
  {u_adapt west {[west_of_adapt] + $::west_strip} die}
  {u_adapt east {[east_channel] + $::adapt_east_inset} die}
  {u_beam1 south {[middle_band]} u_beam2}
  {u_beam2 north {[middle_band]} u_beam1}
  {u_beam* east {[east_channel]} die}
}

# Centres of a partition's southmost and northmost pins
proc block_pin_span {inst pattern} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend centres [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
}

# Each port straight east or west of the partition pin that it meets. Returns the ports that
# meet none.
proc place_beside_block_pins {edge patterns} {
  set others {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set net [$::block findNet [get_full_name [get_nets -of_objects $port]]]
      set y ""
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set box [$iterm getBBox]
          set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {$y eq ""} {
        lappend others [get_full_name $port]
      } else {
        spread_pins $edge $y $y [list [get_full_name $port]]
      }
    }
  }
  return $others
}

# Every stream beside its beam's own pins, in the same order, north to south, so that each runs
# straight east through its port registers in the west strip: the beam router's order of
# flow/west_pin_order.txt. The loop-back enters in the middle of the west edge, between the
# reference delay memories. AHB-Lite, clocks and scan on the east edge, sample clock in the
# middle, AHB-Lite north of it; each partition's scan ports straight east of that partition's,
# and the top's own chains south of the clock.
proc place_ports {} {
  set index 0
  foreach beam [macros_of fde_beam] {
    lassign [block_pin_span $beam bin_*] low high
    spread_pins west $high $low [list bin${index}_valid bin${index}_i* bin${index}_q*]
    lassign [block_pin_span $beam bout_*] low high
    spread_pins west $high $low [list bout${index}_valid bout${index}_i* bout${index}_q*]
    incr index
  }
  set die [$::block getDieArea]
  set middle [expr {[to_um [$die dy]] / 2.0}]
  spread_pins west [expr {$middle + 4.8}] [expr {$middle - 4.8}] {lpbk_valid lpbk_i* lpbk_q* lpbk_sel*}

  spread_pins east [expr {$middle + 2.0}] [expr {$middle + 48.0}] {hclk hresetn ahb_*}
  spread_pins east [expr {$middle + 1.0}] [expr {$middle + 1.0}] {rst_n}
  spread_pins east $middle $middle {clk}
  set own_chains [place_beside_block_pins east {scan_in* scan_out*}]
  spread_pins east [expr {$middle - 6.0}] [expr {$middle - 11.0}] [concat {scan_en scan_mode} $own_chains]
}

# Port budgets count from the block's mean clock arrival, over the partitions' registers too,
# and the top's own timing sees only its flops. The ECO stage keeps this much hold margin on
# the top's own paths on top of its own margin.
set eco_hold_margin 14.0

# Scan chains by clock, as many as the RTL declares
set scan_chains {clk 3 hclk 1}

# Tie cells of the revision field, which every stage keeps
set revision_ties {u_ahb.u_revision.*}

# Spare islands, each a target that the placement stage moves to the nearest spot that the
# rules allow: the middle of a unit's placed cells, or a point whose coordinates are numbers
# or the centres of instances. Two in the east channel by the AHB slave and the registers, one
# in the west strip beside each beam's stream pins, and one each beside the error formation and
# the reference delay.
set spare_islands [dict create \
  ahb {cells u_ahb.*} \
  registers {cells u_regs.*} \
  stream_0 [list [expr {$west_strip / 2}] u_beam0] \
  stream_1 [list [expr {$west_strip / 2}] u_beam1] \
  stream_2 [list [expr {$west_strip / 2}] u_beam2] \
  stream_3 [list [expr {$west_strip / 2}] u_beam3] \
  error {cells u_error.*} \
  reference {cells u_refdelay.*}]

# More islands keep every row site within 30 um of one: down the west strip between the beams'
# stream pins, over the top core, along both plain channels, and down the east channel, whose
# middle lies 5.94 um inside the die's east edge (209.52 um)
foreach index {0 1 2 3 4} y {54.0 125.0 167.4 210.0 280.8} {
  dict set spare_islands west_$index [list [expr {$west_strip / 2}] $y]
}
foreach index {0 1 2} x {45.0 53.5 45.0} y {135.0 160.0 200.0} {
  dict set spare_islands core_$index [list $x $y]
}
foreach index {0 1 2 3} x {30.0 75.0 120.0 165.0} {
  dict set spare_islands south_$index [list $x 111.24]
  dict set spare_islands north_$index [list $x 223.29]
}
set east_channel_x [expr {209.52 - 5.94}]
foreach index {0 1 2 3 4 5 6 7} y {20.0 62.0 104.0 146.0 188.0 230.0 272.0 314.0} {
  dict set spare_islands east_$index [list $east_channel_x $y]
}

# The frame timer feeds the four stream framers in the west strip, the reference delay and the
# loop-back framer in the top core, and the partitions' frame strobes through one register
# each. Left free, the placer pulled its counter to the east channel and its decode to the top
# core, and the counter's own paths crossed the adaptation partition (-528 ps as placed). It is
# kept in the top core beside the loop-back pins.
set unit_regions {u_frame.* {26.0 155.0 50.0 185.0}}

set place_density 0.60
