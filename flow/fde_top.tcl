# Top: four beams and the adaptation partition in one row between the south strip and the
# north channel (sizes derived under Floorplan in the specification)

set signal_layers M2-M7
set clock_layers M4-M7
set blocks {fde_beam fde_adapt}

set halo_x 1.08
set halo_y 0.54

# M7 pairs land on the partitions' M6 straps every half feed pitch. The beams stand at
# multiples of the feed pitch, so all four see their feed points at the same places.
set feed_pitch_m7 10.8

# The adaptation partition and its two columns span this many feed pitches between beam 1
# and beam 2. The columns carry the clock trunk and the north-south nets.
set middle_pitches 11
set south_strip 6.48

# The north channel carries the buses between the adaptation partition and the beams on
# M4 and M6, at half of their tracks, since the channel's own cells, pins and straps take
# the rest. Its busiest cut is beside the adaptation partition. Every beam's outputs cross
# it on wires of their own to the return multiplexer, while the inputs of both beams on that
# side are one shared bus up to the beams' own pipe registers above them. The outline must
# then come out 1.59 to 1.61 times as wide as high.
set bus_track_share 0.5
set aspect_range {1.59 1.61}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

proc column_width {} {
  lassign [master_size fde_adapt] adapt_width
  return [expr {($::middle_pitches * $::feed_pitch_m7 - $adapt_width) / 2.0}]
}

# Wires across the north channel's busiest cut from the signal pins on the north edges of two
# beams: all but the clock and the scan chains, whose ports stand straight above them
proc north_bus_wires {} {
  set master [[ord::get_db] findMaster fde_beam]
  set half [expr {[$master getHeight] / 2}]
  set wires 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || $name eq "clk" || [string match scan_in* $name] || [string match scan_out* $name]} {
      continue
    }
    if {[[$mterm getBBox] yMin] > $half} {
      incr wires [expr {[$mterm getIoType] eq "OUTPUT" ? 2 : 1}]
    }
  }
  return $wires
}

proc tracks_per_um {layer} {
  set pitch [[[ord::get_db] getTech] findLayer $layer]
  return [expr {1.0 / [to_um [$pitch getPitch]]}]
}

proc top_outline {} {
  lassign [master_size fde_beam] beam_width beam_height
  lassign [master_size fde_adapt] adapt_width adapt_height
  lassign [master_size fakeram_256x64] sram_width sram_height
  set column [column_width]
  if {$column < 2 * $::halo_x || $column > 12.0} {
    error [format "columns of %.3f um beside the adaptation partition" $column]
  }
  set width [expr {4 * $beam_width + $adapt_width + 2 * $column}]
  set middle [expr {max($beam_height, $adapt_height + $sram_height + 2 * $::halo_y)}]

  set wires [north_bus_wires]
  set tracks [expr {$::bus_track_share * ([tracks_per_um M4] + [tracks_per_um M6])}]
  set north [snap_up [expr {$wires / $tracks}] $::row_height]
  set height [expr {$::south_strip + $middle + $north}]
  set aspect [expr {$width / $height}]
  lassign $::aspect_range least most
  if {$aspect < $least || $aspect > $most} {
    error [format "outline %.3f x %.3f um has an aspect of %.3f" $width $height $aspect]
  }
  puts [format "top outline %.3f x %.3f um (%.0f um2, aspect %.3f), partitions %.3f um high, columns %.3f um, north channel %.2f um for %d wires" \
    $width $height [expr {$width * $height}] $aspect $middle $column $north $wires]
  set box [list 0 0 $width $height]
  return [list $box $box]
}

# Beams 0 and 1 west of the adaptation partition, 2 and 3 east of it, all R0 on the south
# strip. The adaptation partition stands at the north end of the partitions' band, and the
# reference delay sits below it with its pins turned to the middle.
proc place_macros {} {
  lassign [master_size fde_beam] beam_width beam_height
  lassign [master_size fde_adapt] adapt_width adapt_height
  set beams [macros_of fde_beam]
  set adapt [lindex [macros_of fde_adapt] 0]
  set column [column_width]
  set adapt_x [expr {2 * $beam_width + $column}]
  set east_x [expr {$adapt_x + $adapt_width + $column}]
  set beam_x [list 0.0 $beam_width $east_x [expr {$east_x + $beam_width}]]
  foreach beam $beams x $beam_x {
    set pitches [expr {$x / $::feed_pitch_m7}]
    if {abs($pitches - round($pitches)) > 1e-6} {
      error "beam [$beam getName] at $x um is off the feed pitch"
    }
    place_macro -macro_name [$beam getName] -location [list $x $::south_strip] -orientation R0 -exact
  }
  lassign [master_size fakeram_256x64] sram_width sram_height
  set middle [expr {max($beam_height, $adapt_height + $sram_height + 2 * $::halo_y)}]
  set adapt_y [snap_up [expr {$::south_strip + $middle - $adapt_height}] $::row_height]
  place_macro -macro_name [$adapt getName] -location [list $adapt_x $adapt_y] -orientation R0 -exact

  # The columns keep their rows for the clock trunk and the repeaters of north-south nets
  set top [expr {$::south_strip + $middle}]
  foreach x [list [expr {2 * $beam_width}] [expr {$adapt_x + $adapt_width}]] {
    create_blockage -region [list $x $::south_strip [expr {$x + $column}] $top] -soft
  }

  set reference [macros_matching *u_refdelay*]
  stack_macros $adapt_x east $::south_strip [lrange $reference 0 0]
  stack_macros [expr {$adapt_x + $adapt_width - $sram_width}] west $::south_strip [lrange $reference 1 1]
}

# The space below the adaptation partition is no plain channel. Its depth is the beams'
# height less the partition's, and it holds the reference memories and the top's reference
# delay, loop-back and error logic. Beams 1 and 2 face each other across it between the
# memories' tops and the partition.
proc below_adapt {} {
  lassign [master_size fde_beam] beam_width beam_height
  lassign [master_size fde_adapt] adapt_width adapt_height
  set row 0.27
  return [expr {ceil(($::south_strip + $beam_height - $adapt_height) / $row - 1e-9) * $row}]
}

set sized_channels {
  {u_adapt south {[below_adapt]} die}
  {u_beam1 east {$::middle_pitches * $::feed_pitch_m7} u_beam2}
  {u_beam2 west {$::middle_pitches * $::feed_pitch_m7} u_beam1}
}

# Centres of a partition's westmost and eastmost pins
proc block_pin_span {inst pattern} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend centres [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [list [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
}

# Each port straight above or below the partition pin that it meets. Returns the ports
# that meet none.
proc place_over_block_pins {edge patterns} {
  set others {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set net [$::block findNet [get_full_name [get_nets -of_objects $port]]]
      set x ""
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set box [$iterm getBBox]
          set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
      if {$x eq ""} {
        lappend others [get_full_name $port]
      } else {
        spread_pins $edge $x $x [list [get_full_name $port]]
      }
    }
  }
  return $others
}

# Every stream under its beam's own pins, in the same order, so that each runs straight
# north through its port registers. The loop-back enters below the reference delay.
# AHB, clocks and scan on the north edge, sample clock in the middle. The top's own chains
# stand east of the adaptation partition's scan pins.
proc place_ports {} {
  set index 0
  foreach beam [macros_of fde_beam] {
    spread_pins south {*}[block_pin_span $beam bin_*] [list bin${index}_valid bin${index}_i* bin${index}_q*]
    spread_pins south {*}[block_pin_span $beam bout_*] [list bout${index}_valid bout${index}_i* bout${index}_q*]
    incr index
  }
  set die [$::block getDieArea]
  set middle [expr {[to_um [$die dx]] / 2.0}]
  spread_pins south [expr {$middle - 16.0}] [expr {$middle + 16.0}] {lpbk_valid lpbk_i* lpbk_q* lpbk_sel*}

  spread_pins north [expr {$middle - 48.0}] [expr {$middle - 2.0}] {hclk hresetn ahb_*}
  spread_pins north [expr {$middle - 1.0}] [expr {$middle - 1.0}] {rst_n}
  spread_pins north $middle $middle {clk}
  set own_chains [place_over_block_pins north {scan_in* scan_out*}]
  spread_pins north [expr {$middle + 6.0}] [expr {$middle + 11.0}] [concat {scan_en scan_mode} $own_chains]
}

# Port budgets count from the block's mean clock arrival, over the partitions' registers too,
# and the top's own timing sees only its flops. With the partitions balanced to within about
# 12 ps at FF (flow/clock_report.tcl), flat timing put that mean 10.5 ps before the top flops'
# mean, and the input ports' hold with it. The ECO keeps that much on top of its own margin.
set eco_hold_margin 14.0

# Scan chains by clock, as many as the RTL declares
set scan_chains {clk 3 hclk 1}

# Tie cells of the revision field, which every stage keeps
set revision_ties {u_ahb.u_revision.*}

# Spare islands, each a target that the placement stage moves to the nearest spot that the
# rules allow: the middle of a unit's placed cells, or a point whose coordinates are numbers
# or the centres of instances. Two in the north channel by the AHB slave and the registers,
# one in the south strip under each beam's stream registers, and one each beside the error
# formation and the reference delay.
set spare_islands [dict create \
  ahb {cells u_ahb.*} \
  registers {cells u_regs.*} \
  stream_0 [list u_beam0 [expr {$south_strip / 2}]] \
  stream_1 [list u_beam1 [expr {$south_strip / 2}]] \
  stream_2 [list u_beam2 [expr {$south_strip / 2}]] \
  stream_3 [list u_beam3 [expr {$south_strip / 2}]] \
  error {cells u_error.*} \
  reference {cells u_refdelay.*}]

# More islands keep every row within 30 um of one: six spread along the north channel, whose
# middle lies 5.94 um below the die's top edge (209.52 um), three in the south strip between
# beams 1 and 2, three in the rows below the adaptation partition over the reference delay,
# and four down each column beside the adaptation partition, between the reach of the south
# strip's and the north channel's
set north_channel_y [expr {209.52 - 5.94}]
foreach index {0 1 2 3 4 5} {
  dict set spare_islands north_$index [list [expr {334.8 * ($index + 0.5) / 6}] $north_channel_y]
}
foreach index {0 1 2} x {125.0 167.4 209.8} {
  dict set spare_islands south_$index [list $x [expr {$south_strip / 2}]]
}
foreach index {0 1 2} x {125.0 165.0 195.0} y {55.0 55.0 45.0} {
  dict set spare_islands below_adapt_$index [list $x $y]
}
foreach side {west east} x {111.456 223.344} {
  foreach index {0 1 2 3} y {30.0 75.0 120.0 165.0} {
    dict set spare_islands ${side}_column_$index [list $x $y]
  }
}

# A column's rows are 4.54 um long between its keep-outs and taps, too short for the two-row
# island of 4.64 um, so its islands take three rows
set spare_narrow_islands {west_column_* east_column_*}

set place_density 0.60
