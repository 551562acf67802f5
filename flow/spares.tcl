# Spare islands after global placement: each island's target moves to the nearest spot in the
# rows that keeps the rules, its cells are created there in two rows and fixed, and the
# placer then legalizes the rest around them. The spare flops are created here too, in their
# island's slots, so that the clock tree balances them with every other sink.

source $flow_dir/spare_island.tcl

set pin_edge_clearance 5.0
set search_reach {30.0 80.0}
set search_step 0.216
set row_height 0.27
set site_width 0.054

# Feed sites of a partition: the top's M7 straps land on its M6 straps through vias of the
# M7 strap's width and the M6 strap's
set feed_via {0.544 0.288}

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0.0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0.0)}]
  return [expr {hypot($dx, $dy)}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Pin edge of an SRAM as a line, from the mean of its signal pins
proc sram_pin_edge {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  lassign [inst_box $inst] x0 y0 x1 y1
  set x [to_um [expr {$sum_x / $count}]]
  set y [to_um [expr {$sum_y / $count}]]
  set edges [list \
    [expr {$x - $x0}] [list $x0 $y0 $x0 $y1] \
    [expr {$x1 - $x}] [list $x1 $y0 $x1 $y1] \
    [expr {$y - $y0}] [list $x0 $y0 $x1 $y0] \
    [expr {$y1 - $y}] [list $x0 $y1 $x1 $y1]]
  return [lindex [lsort -real -stride 2 -index 0 $edges] 1]
}

# Target of an island in um: "cells PATTERN" is the middle of the placed cells whose names
# match, otherwise each coordinate is a number or an instance whose centre gives it
proc spare_target {spec} {
  if {[lindex $spec 0] eq "cells"} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
      if {[string match [lindex $spec 1] [$inst getName]]} {
        lassign [inst_box $inst] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      error "spare target: no cell matches [lindex $spec 1]"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set point {}
  foreach value $spec axis {0 1} {
    if {[string is double -strict $value]} {
      lappend point $value
      continue
    }
    set inst [$::block findInst $value]
    if {$inst eq "NULL"} {
      error "spare target: no instance $value"
    }
    set box [inst_box $inst]
    lappend point [expr {([lindex $box $axis] + [lindex $box [expr {$axis + 2}]]) / 2}]
  }
  return $point
}

# Rows by height, each a list of spans {x0 x1 orient}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [to_um [$box xMin]] [to_um [$box xMax]] [$row getOrient]]
}

# Macros with their keep-outs, fixed cells, SRAM pin edges and feed sites
set keep_outs {}
set fixed_cells {}
set pin_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    if {[$master getName] in $srams} {
      lappend pin_edges [sram_pin_edge $inst]
    }
  } elseif {[$inst isFixed]} {
    lappend fixed_cells [inst_box $inst]
  }
}
set feed_sites {}
set feed_file [file join $flow_dir .. signoff $::env(LEVEL).feeds.toml]
if {[llength $blocks] == 0} {
  set file [open $feed_file]
  foreach {- x y} [regexp -all -inline {\["M6", ([0-9.]+), ([0-9.]+)\]} [read $file]] {
    lassign $feed_via via_x via_y
    lappend feed_sites [list [expr {$x - $via_x / 2}] [expr {$y - $via_y / 2}] [expr {$x + $via_x / 2}] [expr {$y + $via_y / 2}]]
  }
  close $file
  if {[llength $feed_sites] == 0} {
    error "spares: no feed sites in $feed_file"
  }
}
set core [$block getCoreArea]
set core_box [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]

# Clear span through a box between keep-outs or the core edges, across x or y
proc clear_span {box axis} {
  lassign $box x0 y0 x1 y1
  lassign $::core_box low_x low_y high_x high_y
  foreach zone $::keep_outs {
    lassign $zone zx0 zy0 zx1 zy1
    if {$axis eq "x" && $zy0 < $y1 && $y0 < $zy1} {
      if {$zx1 <= $x0} { set low_x [expr {max($low_x, $zx1)}] }
      if {$zx0 >= $x1} { set high_x [expr {min($high_x, $zx0)}] }
    }
    if {$axis eq "y" && $zx0 < $x1 && $x0 < $zx1} {
      if {$zy1 <= $y0} { set low_y [expr {max($low_y, $zy1)}] }
      if {$zy0 >= $y1} { set high_y [expr {min($high_y, $zy0)}] }
    }
  }
  return [expr {$axis eq "x" ? $high_x - $low_x : $high_y - $low_y}]
}

# Spans where COUNT rows, one above the other, all reach, each as {x0 x1 orient ...}
proc row_stack_spans {y count} {
  set spans {}
  foreach span [dict get $::rows_at $y] {
    lappend spans [list [lindex $span 0] [lindex $span 1] [lindex $span 2]]
  }
  for {set index 1} {$index < $count} {incr index} {
    set upper [expr {$y + $index * [um $::row_height]}]
    if {![dict exists $::rows_at $upper]} {
      return {}
    }
    set joined {}
    foreach low $spans {
      foreach high [dict get $::rows_at $upper] {
        set x0 [expr {max([lindex $low 0], [lindex $high 0])}]
        set x1 [expr {min([lindex $low 1], [lindex $high 1])}]
        if {$x1 > $x0} {
          lappend joined [concat [list $x0 $x1] [lrange $low 2 end] [list [lindex $high 2]]]
        }
      }
    }
    set spans $joined
  }
  return $spans
}

proc spot_is_legal {box nearby_fixed nearby_feeds} {
  foreach zone $::keep_outs {
    if {[box_overlaps $box $zone]} {
      return 0
    }
  }
  foreach other [concat $nearby_fixed $nearby_feeds $::taken] {
    if {[box_overlaps $box $other]} {
      return 0
    }
  }
  foreach edge $::pin_edges {
    if {[box_distance $box $edge] < $::pin_edge_clearance} {
      return 0
    }
  }
  set width [expr {[lindex $box 2] - [lindex $box 0]}]
  return [expr {[clear_span $box x] >= $width && [clear_span $box y] >= $width}]
}

# Nearest legal spot for an island of a width and a number of rows, as {x y {orient ...}}
proc find_spot {target width rows} {
  lassign $target target_x target_y
  set height [expr {$rows * $::row_height}]
  foreach reach $::search_reach {
    set window [list [expr {$target_x - $reach - $width}] [expr {$target_y - $reach - $height}] \
      [expr {$target_x + $reach + $width}] [expr {$target_y + $reach + $height}]]
    set nearby_fixed {}
    foreach box $::fixed_cells {
      if {[box_overlaps $box $window]} {
        lappend nearby_fixed $box
      }
    }
    set nearby_feeds {}
    foreach box $::feed_sites {
      if {[box_overlaps $box $window]} {
        lappend nearby_feeds $box
      }
    }
    set candidates {}
    foreach y [dict keys $::rows_at] {
      set y_um [to_um $y]
      if {abs($y_um + $height / 2 - $target_y) > $reach} {
        continue
      }
      foreach span [row_stack_spans $y $rows] {
        lassign $span x0 x1
        set orients [lrange $span 2 end]
        set first [expr {max($x0, $target_x - $reach - $width / 2)}]
        set first [expr {ceil($first / $::site_width - 1e-6) * $::site_width}]
        set last [expr {min($x1 - $width, $target_x + $reach - $width / 2)}]
        for {set x $first} {$x <= $last + 1e-6} {set x [expr {$x + $::search_step}]} {
          set distance [expr {hypot($x + $width / 2 - $target_x, $y_um + $height / 2 - $target_y)}]
          lappend candidates [list $distance $x $y_um $orients]
        }
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y orients
      set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      if {[spot_is_legal $box $nearby_fixed $nearby_feeds]} {
        return [list $x $y $orients]
      }
    }
  }
  error [format "spares: no legal spot within %.0f um of (%.2f %.2f)" [lindex $::search_reach end] $target_x $target_y]
}

proc place_cell {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Clock net of the spare flops: the sample clock port's own net, since before the tree there
# is one net a clock and the SRAM gates' outputs are gated nets
set spare_clock [[$block findBTerm clk] getNet]
if {$spare_clock eq "NULL"} {
  error "spares: the clock port is on no net"
}

# Width of an island built in the rows given
proc island_width {rows} {
  set widest 0.0
  foreach row $rows {
    set width 0.0
    foreach {kind name} $row {
      set width [expr {$width + [to_um [[[ord::get_db] findMaster $name$::spare_suffix] getWidth]]}]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Islands that the settings name as narrow take three rows
if {![info exists spare_narrow_islands]} {
  set spare_narrow_islands {}
}
proc island_rows {island} {
  foreach pattern $::spare_narrow_islands {
    if {[string match $pattern $island]} {
      return $::spare_island_rows_narrow
    }
  }
  return $::spare_island_rows
}

# Targets in um
set targets {}
dict for {island spec} $spare_islands {
  dict set targets $island [spare_target $spec]
}

# Revision ties go to the islands nearest their read logic, four to an island
set revision_insts {}
set tie_slots {}
if {[info exists revision_ties]} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $revision_ties [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    lappend revision_insts $inst
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_box [$iterm getInst]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "spares: no revision tie drives a load"
  }
  set named {}
  foreach inst $revision_insts {
    lappend named [list [$inst getName] $inst]
  }
  set revision_insts [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  set by_distance {}
  dict for {island point} $targets {
    lappend by_distance [list [expr {hypot([lindex $point 0] - $sum_x / $count, [lindex $point 1] - $sum_y / $count)}] $island]
  }
  set index 0
  foreach inst $revision_insts {
    set island [lindex [lsort -real -index 0 $by_distance] [expr {$index / 4}] 1]
    dict lappend tie_slots $island $inst
    incr index
  }
}

# Islands in the order of the settings
set taken {}
set created 0
dict for {island point} $targets {
  set ties {}
  if {[dict exists $tie_slots $island]} {
    set ties [dict get $tie_slots $island]
  }
  set rows [island_rows $island]
  if {[llength $ties] > 0 && [llength $rows] != 2} {
    error "spares: island $island holds revision ties and must have two rows"
  }
  set tie_width [to_um [[[ord::get_db] findMaster TIELOx1$spare_suffix] getWidth]]
  set tie_sides [expr {min(([llength $ties] + 1) / 2, 2)}]
  set width [expr {[island_width $rows] + $tie_sides * $tie_width}]
  lassign [find_spot $point $width [llength $rows]] spot_x y orients
  lappend taken [list $spot_x $y [expr {$spot_x + $width}] [expr {$y + [llength $rows] * $row_height}]]
  set x [expr {$tie_sides == 2 ? $spot_x + $tie_width : $spot_x}]
  set row_ys {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lappend row_ys [expr {$y + $index * $row_height}]
  }
  lassign $orients lower upper

  # Cells, row by row, then the tie-low's net and the flops' clock
  set low_net [odb::dbNet_create $block spare_${island}_low]
  set counts {}
  set cells {}
  foreach row $rows row_y $row_ys orient $orients {
    set cursor $x
    foreach {kind name} $row {
      set master [[ord::get_db] findMaster $name$spare_suffix]
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master spare_${island}_$kind$number]
      place_cell $inst $cursor $row_y $orient
      set cursor [expr {$cursor + [to_um [$master getWidth]]}]
      lappend cells $kind $inst
      incr created
    }
    set row_end($row_y) $cursor
  }
  foreach {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low_net
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $spare_clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
  }

  # Flops stay free for the tree builder; everything else is kept from the optimizers
  foreach {kind inst} $cells {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1

  # Revision ties abut the island, one a row at its east end and then at its west end
  set index 0
  foreach inst $ties {
    set row_y [expr {$index % 2 == 0 ? $y : $y + $row_height}]
    set orient [expr {$index % 2 == 0 ? $lower : $upper}]
    set tie_x [expr {$index < 2 ? $row_end($row_y) : $x - $tie_width}]
    place_cell $inst $tie_x $row_y $orient
    incr index
  }
  puts [format "spares: island %s at (%.3f %.3f), %.1f um from its target (%.2f %.2f)%s" $island $x $y \
    [expr {hypot($spot_x + $width / 2 - [lindex $point 0], $y + [llength $rows] * $row_height / 2 - [lindex $point 1])}] {*}$point \
    [expr {[llength $ties] ? ", with [llength $ties] revision ties" : ""}]]
  array unset row_end
}
if {[info exists revision_ties] && [llength $revision_insts] != 8} {
  error "spares: [llength $revision_insts] revision ties, not 8"
}
puts "spares: $created cells in [dict size $targets] islands"
write_spare_list $report_dir/spare_islands.txt
