# Floorplan and scan rules on one level's placed database

# Database, chain list and flow settings
set level $::env(LEVEL)
set database $::env(IN)
set flow_dir flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set chain_file [file join [file dirname $database] reports scan_chains.txt]
if {[info exists ::env(CHAINS)]} {
  set chain_file $::env(CHAINS)
}

# Results by rule: a rule passes only when it was judged and nothing failed
set rules {}
set faults {}
set notes {}

proc fault {rule text} {
  dict lappend ::faults $rule $text
}

proc note {rule text} {
  dict lappend ::notes $rule $text
}

# RULES narrows the run to the rules that it names
proc judge {rule body} {
  if {[info exists ::env(RULES)] && $rule ni $::env(RULES)} {
    return
  }
  lappend ::rules $rule
  if {[catch {uplevel #0 $body} message]} {
    fault $rule "cannot be judged: $message"
  }
}

# Settings
set partitions {fde_beam fde_adapt}
if {$level ni [concat $partitions fde_top]} {
  puts "FAIL settings: no floorplan rules for level $level"
  exit 1
}
set blocks {}
source [file join $flow_dir $level.tcl]
set required {signal_layers clock_layers halo_x halo_y scan_chains}
foreach name $required {
  if {![info exists $name]} {
    puts "FAIL settings: [file join $flow_dir $level.tcl] sets no $name"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [to_um [lindex $box 0]] [to_um [lindex $box 1]] \
    [to_um [lindex $box 2]] [to_um [lindex $box 3]]]
}

proc rect {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Overlap with a positive area; touching edges do not count
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]

# Objects by kind: SRAMs, partitions, standard cells
set srams {}
set partition_insts {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] in $partitions} {
      lappend partition_insts $inst
    } else {
      lappend srams $inst
    }
  } else {
    lappend cells $inst
  }
}
set macros [concat $srams $partition_insts]
if {[llength $cells] == 0} {
  puts "FAIL database: $database holds no standard cells"
  exit 1
}

# Utilization: cells, taps and SRAMs over the core. Each partition is sized from its measured
# area with the spare islands to read 51.5 to 52.0% at the floorplan. The islands are created
# after global placement, so a database without them counts the planned islands' area on top,
# and that figure is held to the target. A database with them gives the placed figure, which
# repair moves by a few tenths of a percent, and is only held to 50 to 56%: below that the
# partition wastes die area, above it too little room is left for the clock tree, hold buffers
# of up to 10% of the cell area, and routing.
set floorplan_low 51.5
set floorplan_high 52.0
set utilization_low 50.0
set utilization_high 56.0
source [file join $flow_dir spare_island.tcl]

if {$level in $partitions} {
  judge utilization {
    if {![info exists sizing_utilization]} {
      error "[file join $flow_dir $level.tcl] sets no sizing_utilization"
    }
    set sizing [expr {100.0 * $sizing_utilization}]
    if {$sizing < $floorplan_low || $sizing > $floorplan_high} {
      fault utilization [format "the outline was sized for %.2f%%, outside %.1f to %.1f%%" $sizing $floorplan_low $floorplan_high]
    }
    if {![info exists spare_islands]} {
      error "[file join $flow_dir $level.tcl] sets no spare_islands"
    }
    set used 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
      set used [expr {$used + $area}]
      if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
      }
    }
    lassign $core x0 y0 x1 y1
    set core_area [expr {[to_um [expr {$x1 - $x0}]] * [to_um [expr {$y1 - $y0}]]}]
    set percent [expr {100.0 * $used / $core_area}]
    set size [format "core %.2f by %.2f um" [to_um [expr {$x1 - $x0}]] [to_um [expr {$y1 - $y0}]]]

    if {$spare_area == 0.0} {
      set planned [expr {[dict size $spare_islands] * [spare_island_area]}]
      set with_spares [expr {100.0 * ($used + $planned) / $core_area}]
      set text [format "%.2f%% at the floorplan with %d planned spare islands (%.0f um2 placed, %.1f um2 of islands, %s)" \
        $with_spares [dict size $spare_islands] $used $planned $size]
      if {$with_spares < $floorplan_low || $with_spares > $floorplan_high} {
        fault utilization [format "%s, outside %.1f to %.1f%%" $text $floorplan_low $floorplan_high]
      } else {
        note utilization $text
      }
    } else {
      set text [format "%.2f%% as placed (%.0f um2, of which %.1f um2 spares, %s)" $percent $used $spare_area $size]
      if {$percent < $utilization_low || $percent > $utilization_high} {
        fault utilization [format "%s, outside %.0f to %.0f%%" $text $utilization_low $utilization_high]
      } else {
        note utilization $text
      }
    }
  }
}

# Macros: fixed, inside the core, apart from each other, in a row orientation
judge macros {
  set legal {R0 MX MY R180}
  foreach inst $macros {
    set name [plain_name [$inst getName]]
    set box [rect [$inst getBBox]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![inside $box $core]} {
      fault macros "$name at [box_um $box] leaves the core"
    }
    if {[$inst getOrient] ni $legal} {
      fault macros "$name is turned [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [lindex $macros $i]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [lindex $macros $j]
      if {[overlaps [rect [$a getBBox]] [rect [$b getBBox]]]} {
        fault macros "[plain_name [$a getName]] overlaps [plain_name [$b getName]]"
      }
    }
  }
  note macros "[llength $srams] SRAMs, [llength $partition_insts] partitions"
}

# Keep-out: no standard cell within the flow's halo around an SRAM
judge keep_out {
  set halo_dx [expr {round($halo_x * $dbu)}]
  set halo_dy [expr {round($halo_y * $dbu)}]
  set zones {}
  foreach inst $srams {
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    lappend zones [list [plain_name [$inst getName]] \
      [list [expr {$x0 - $halo_dx}] [expr {$y0 - $halo_dy}] [expr {$x1 + $halo_dx}] [expr {$y1 + $halo_dy}]]]
  }
  set count 0
  foreach inst $cells {
    set box [rect [$inst getBBox]]
    foreach zone $zones {
      if {[overlaps $box [lindex $zone 1]]} {
        incr count
        if {$count <= 10} {
          fault keep_out "[plain_name [$inst getName]] at [box_um $box] lies in the keep-out of [lindex $zone 0]"
        }
      }
    }
  }
  if {$count > 10} {
    fault keep_out "[expr {$count - 10}] more cells in keep-outs"
  }
  note keep_out [format "halo %.3f um at the sides, %.3f um at top and bottom, %d SRAMs" $halo_x $halo_y [llength $srams]]
}

# Edge of a macro that its signal pins lie on, from their mean position
proc pin_edge {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [rect [$iterm getBBox]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "[plain_name [$inst getName]] has no signal pins"
  }
  lassign [rect [$inst getBBox]] x0 y0 x1 y1
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  set edge ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set edge $side
      set least $distance
    }
  }
  return $edge
}

# SRAM orientation. The flow turns each SRAM's pin edge away from the core edge that it
# stands on, or across the engine channel to the other bank column, so that the pins face
# the logic. Held here as two conditions: in front of the pins, past the keep-out, a strip as
# long as the pin edge and 5 um deep lies in the core and clear of every other macro; and the
# cells on the SRAM's signal nets (the clock and nets of over 64 pins left out) lie on
# average beyond the SRAM's middle on the pin side.
set facing_depth 5.0
judge sram_orientation {
  set depth [expr {round($facing_depth * $dbu)}]
  set halo_dx [expr {round($halo_x * $dbu)}]
  set halo_dy [expr {round($halo_y * $dbu)}]
  foreach inst $srams {
    set name [plain_name [$inst getName]]
    set edge [pin_edge $inst]
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    switch $edge {
      west { set strip [list [expr {$x0 - $halo_dx - $depth}] $y0 [expr {$x0 - $halo_dx}] $y1] }
      east { set strip [list [expr {$x1 + $halo_dx}] $y0 [expr {$x1 + $halo_dx + $depth}] $y1] }
      south { set strip [list $x0 [expr {$y0 - $halo_dy - $depth}] $x1 [expr {$y0 - $halo_dy}]] }
      north { set strip [list $x0 [expr {$y1 + $halo_dy}] $x1 [expr {$y1 + $halo_dy + $depth}]] }
    }
    if {![inside $strip $core]} {
      fault sram_orientation "$name ([$inst getOrient]) turns its pins $edge, to the core edge"
      continue
    }
    set blocked ""
    foreach other $macros {
      if {$other ne $inst && [overlaps $strip [rect [$other getBBox]]]} {
        set blocked [plain_name [$other getName]]
      }
    }
    if {$blocked ne ""} {
      fault sram_orientation "$name ([$inst getOrient]) turns its pins $edge, to $blocked"
      continue
    }

    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} {
          continue
        }
        lassign [rect [$cell getBBox]] cx0 cy0 cx1 cy1
        set sum [expr {$sum + ($edge in {west east} ? ($cx0 + $cx1) / 2.0 : ($cy0 + $cy1) / 2.0)}]
        incr count
      }
    }
    if {$count == 0} {
      fault sram_orientation "$name has no cells on its signal nets"
      continue
    }
    set mean [expr {$sum / $count}]
    set middle [expr {$edge in {west east} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
    if {($edge in {east north}) != ($mean > $middle)} {
      fault sram_orientation [format "%s (%s) turns its pins %s, away from its logic at %.1f um" \
        $name [$inst getOrient] $edge [to_um $mean]]
    }
  }
  note sram_orientation "[llength $srams] SRAMs"
}

# Supply: each macro's supply pins meet a via of their net on the macro's top supply layer
proc supply_vias {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [rect $sbox]]
    }
  }
  return $vias
}

# A master shape placed by the instance's orientation (the masters' origins are 0 0)
proc placed_shape {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [rect [$inst getBBox]] bx by
  lassign [rect $box] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { return [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]] }
    MY { return [list [expr {$bx + $width - $x1}] [expr {$by + $y0}] [expr {$bx + $width - $x0}] [expr {$by + $y1}]] }
    MX { return [list [expr {$bx + $x0}] [expr {$by + $height - $y1}] [expr {$bx + $x1}] [expr {$by + $height - $y0}]] }
    R180 { return [list [expr {$bx + $width - $x1}] [expr {$by + $height - $y1}] [expr {$bx + $width - $x0}] [expr {$by + $height - $y0}]] }
  }
  error "[plain_name [$inst getName]] is turned [$inst getOrient]"
}

judge macro_supply {
  set layer_level {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set layer_level [$layer getName] [$layer getRoutingLevel]
    }
  }
  set vias [dict create VDD [supply_vias VDD] VSS [supply_vias VSS]]
  set checked 0
  set unmet_total 0
  foreach inst $macros {
    set name [plain_name [$inst getName]]
    set master [$inst getMaster]
    if {[$master getOrigin] ne {0 0}} {
      error "[$master getName] has its origin at [$master getOrigin]"
    }
    set shapes {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net_name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [dict exists $layer_level [$layer getName]]} {
            lappend shapes [list $net_name [$layer getName] [placed_shape $inst $box]]
          }
        }
      }
    }
    if {[llength $shapes] == 0} {
      fault macro_supply "$name has no supply pins"
      continue
    }
    set top 0
    foreach shape $shapes {
      set top [expr {max($top, [dict get $layer_level [lindex $shape 1]])}]
    }

    # A shape that lies within another of its pin (the ends of an abstract's straps) adds nothing
    set outer {}
    foreach shape $shapes {
      lassign $shape net_name layer box
      set within 0
      foreach other $shapes {
        if {$other ne $shape && [lrange $other 0 1] eq [list $net_name $layer] && [inside $box [lindex $other 2]]} {
          set within 1
          break
        }
      }
      if {!$within} {
        lappend outer $shape
      }
    }
    set shapes $outer
    set inst_box [rect [$inst getBBox]]
    set near [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
      foreach via [dict get $vias $net_name] {
        if {[overlaps [lindex $via 2] $inst_box]} {
          dict lappend near $net_name $via
        }
      }
    }
    # Each supply pin is joined when one of its shapes on the top supply layer meets a via
    set joined {}
    set unmet 0
    foreach shape $shapes {
      lassign $shape net_name layer box
      dict set joined $net_name [expr {[dict exists $joined $net_name] ? [dict get $joined $net_name] : 0}]
      if {[dict get $layer_level $layer] != $top} {
        continue
      }
      incr checked
      set met 0
      foreach via [dict get $near $net_name] {
        if {$layer in [lrange $via 0 1] && [overlaps $box [lindex $via 2]]} {
          set met 1
          break
        }
      }
      if {$met} {
        dict set joined $net_name 1
      } else {
        incr unmet
      }
    }
    dict for {net_name met} $joined {
      if {!$met} {
        fault macro_supply "$name: no via of the grid meets its $net_name pins"
      }
    }
    incr unmet_total $unmet
  }
  note macro_supply "[llength $macros] macros joined, $unmet_total of $checked supply pin shapes on their top supply layer without a via"
}

# Pin sides: each signal port on the edge of its group; ports of no group fail
if {$level eq "fde_beam"} {
  set sides {
    west {bin_* bout_*}
    east {wt_* sp_* frm_* sts_* rst_n clk scan_*}
  }
} elseif {$level eq "fde_adapt"} {
  set sides {
    west {err_*}
    east {ch_* sp_* wt_* cfg_* frm_* sts_* rst_n clk scan_*}
  }
} else {
  set sides {
    west {bin* bout* lpbk_*}
    east {ahb_* hclk hresetn clk rst_n scan_*}
  }
}

proc side_of {name} {
  foreach {side patterns} $::sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

# Edge that a pin shape touches
proc touched_edge {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  set edges {}
  if {$y0 == $dy0} { lappend edges south }
  if {$y1 == $dy1} { lappend edges north }
  if {$x0 == $dx0} { lappend edges west }
  if {$x1 == $dx1} { lappend edges east }
  return $edges
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}

judge pin_sides {
  if {[llength $signal_ports] == 0} {
    error "no signal ports"
  }
  set counts {}
  foreach bterm $signal_ports {
    set name [$bterm getName]
    set side [side_of $name]
    if {$side eq ""} {
      fault pin_sides "$name belongs to no group of the floorplan"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fault pin_sides "$name is not placed"
      continue
    }
    foreach pin $pins {
      set box [rect [$pin getBBox]]
      set edges [touched_edge $box]
      if {$side ni $edges} {
        set at [expr {[llength $edges] ? [join $edges /] : "no"}]
        fault pin_sides "$name is on the $at edge at [box_um $box], not $side"
      }
    }
    dict incr counts $side
  }
  note pin_sides [join [lmap {side count} $counts {format "%d %s" $count $side}] ", "]
}

# Pin layer: every signal pin on the west and east edges stands on an M4 track, the layer that
# crosses those edges, so that a partition's pins meet the top's wires on the same tracks
set edge_pin_layer M4
judge pin_layer {
  set layer [[ord::get_db_tech] findLayer $edge_pin_layer]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no $edge_pin_layer tracks"
  }
  set tracks {}
  foreach y [$grid getGridY] {
    dict set tracks $y 1
  }
  set count 0
  foreach bterm $signal_ports {
    foreach pin [$bterm getBPins] {
      set edges [touched_edge [rect [$pin getBBox]]]
      if {"west" ni $edges && "east" ni $edges} {
        continue
      }
      incr count
      foreach box [$pin getBoxes] {
        set name [[$box getTechLayer] getName]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$name ne $edge_pin_layer} {
          fault pin_layer "[$bterm getName] on the [join $edges /] edge at [box_um [rect $box]] is on $name, not $edge_pin_layer"
        } elseif {![dict exists $tracks $y]} {
          fault pin_layer [format "%s at y = %.3f um is on no %s track" [$bterm getName] [to_um $y] $edge_pin_layer]
        }
      }
    }
  }
  if {$count == 0} {
    error "no signal pin on the west or east edge"
  }
  note pin_layer "$count pins on $edge_pin_layer tracks"
}

# Gaps in front of one edge of a partition: {LOW HIGH DISTANCE FACING} in um for each stretch
# of the edge that faces one object, the nearest of the macros whose span overlaps it, or the
# die edge where none does. Touching macros give a gap of 0.
proc edge_gaps {inst side macros} {
  lassign [rect [$inst getBBox]] x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  switch $side {
    north { set low $x0; set high $x1; set die_distance [expr {$dy1 - $y1}] }
    south { set low $x0; set high $x1; set die_distance [expr {$y0 - $dy0}] }
    east { set low $y0; set high $y1; set die_distance [expr {$dx1 - $x1}] }
    west { set low $y0; set high $y1; set die_distance [expr {$x0 - $dx0}] }
  }

  # Macros in front of the edge, with their span along it
  set fronts {}
  set cuts [list $low $high]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [rect [$other getBBox]] ox0 oy0 ox1 oy1
    switch $side {
      north { set from $ox0; set to $ox1; set distance [expr {$oy0 - $y1}] }
      south { set from $ox0; set to $ox1; set distance [expr {$y0 - $oy1}] }
      east { set from $oy0; set to $oy1; set distance [expr {$ox0 - $x1}] }
      west { set from $oy0; set to $oy1; set distance [expr {$x0 - $ox1}] }
    }
    if {$distance < 0 || $from >= $high || $to <= $low} {
      continue
    }
    set from [expr {max($from, $low)}]
    set to [expr {min($to, $high)}]
    lappend fronts [list $from $to $distance [plain_name [$other getName]]]
    lappend cuts $from $to
  }

  # Nearest object over each piece between cuts, pieces facing the same object merged
  set gaps {}
  set cuts [lsort -integer -unique $cuts]
  for {set i 1} {$i < [llength $cuts]} {incr i} {
    set from [lindex $cuts [expr {$i - 1}]]
    set to [lindex $cuts $i]
    set nearest [list $die_distance die]
    foreach front $fronts {
      lassign $front front_from front_to distance name
      if {$front_from <= $from && $front_to >= $to && $distance < [lindex $nearest 0]} {
        set nearest [list $distance $name]
      }
    }
    lassign $nearest distance name
    set last [lindex $gaps end]
    if {$last ne "" && [lindex $last 3] eq $name && [lindex $last 2] == $distance && [lindex $last 1] == $from} {
      lset gaps end 1 $to
    } else {
      lappend gaps [list $from $to $distance $name]
    }
  }
  return [lmap gap $gaps {
    lassign $gap from to distance name
    list [to_um $from] [to_um $to] [to_um $distance] $name
  }]
}

proc first_number {name} {
  if {![regexp {(\d+)} [plain_name $name] -> number]} {
    error "no index in $name"
  }
  return $number
}

if {$level eq "fde_top"} {
  set beams {}
  foreach inst $partition_insts {
    if {[[$inst getMaster] getName] eq "fde_beam"} {
      dict set beams [first_number [$inst getName]] $inst
    }
  }

  # Top west edge: every pin in the beam router's order of flow/west_pin_order.txt, north to
  # south, and each beam's stream pins beside that beam. The list gives one pin or bus a line,
  # NAME[FIRST:LAST] running from bit FIRST, the northmost.
  judge pin_order {
    if {[lsort [dict keys $beams]] ne {0 1 2 3}} {
      error "beam partitions [lsort [dict keys $beams]], not 0 to 3"
    }
    set order_file [file join $flow_dir west_pin_order.txt]
    set file [open $order_file]
    set lines [split [read -nonewline $file] \n]
    close $file
    set listed {}
    set number 0
    foreach line $lines {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]$} $line -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend listed "$name\[$bit\]"
        }
      } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$} $line]} {
        lappend listed $line
      } else {
        fault pin_order "line $number of $order_file not understood: '$line'"
      }
    }
    if {[llength $listed] == 0} {
      error "$order_file lists no pin"
    }

    # Pins on the west edge by their centre in y
    set west {}
    foreach bterm $signal_ports {
      foreach pin [$bterm getBPins] {
        lassign [rect [$pin getBBox]] x0 y0 x1 y1
        if {"west" in [touched_edge [list $x0 $y0 $x1 $y1]]} {
          dict set west [$bterm getName] [expr {($y0 + $y1) / 2}]
        }
      }
    }
    set seen {}
    foreach name $listed {
      if {[dict exists $seen $name]} {
        fault pin_order "$name is listed twice"
      } elseif {![dict exists $west $name]} {
        set bterm [$block findBTerm $name]
        fault pin_order "$name is listed but [expr {$bterm eq "NULL" ? "is no port" : "is not on the west edge"}]"
      }
      dict set seen $name 1
    }
    dict for {name y} $west {
      if {![dict exists $seen $name]} {
        fault pin_order [format "%s at y = %.3f um on the west edge is not in the list" $name [to_um $y]]
      }
    }

    # North to south in the listed order
    set previous ""
    set misplaced 0
    foreach name $listed {
      if {![dict exists $west $name]} {
        continue
      }
      set y [dict get $west $name]
      if {$previous ne "" && $y >= [lindex $previous 1]} {
        incr misplaced
        if {$misplaced <= 5} {
          fault pin_order [format "%s at y = %.3f um is not south of %s at %.3f um" \
            $name [to_um $y] [lindex $previous 0] [to_um [lindex $previous 1]]]
        }
      }
      set previous [list $name $y]
    }
    if {$misplaced > 5} {
      fault pin_order "[expr {$misplaced - 5}] more pins out of the listed order"
    }

    # Streams beside their own beam, and the spans of each group for the report
    set spans {}
    dict for {name y} $west {
      if {[regexp {^(bin|bout)(\d)_} $name -> kind index]} {
        set group "beam $index"
        lassign [rect [[dict get $beams $index] getBBox]] bx0 by0 bx1 by1
        if {$y < $by0 || $y > $by1} {
          fault pin_order [format "%s at y = %.3f um is not beside beam %d (%.3f to %.3f um)" \
            $name [to_um $y] $index [to_um $by0] [to_um $by1]]
        }
      } elseif {[string match lpbk_* $name]} {
        set group loop-back
      } else {
        continue
      }
      if {[dict exists $spans $group]} {
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
      } else {
        dict set spans $group [list $y $y]
      }
    }
    note pin_order [format "%d west pins in the order of %s" [dict size $west] [file tail $order_file]]
    note pin_order [join [lmap group {{beam 0} {beam 1} loop-back {beam 2} {beam 3}} {
      if {![dict exists $spans $group]} {
        error "no pins of $group on the west edge"
      }
      format "%s %.1f to %.1f um" $group [to_um [lindex [dict get $spans $group] 1]] [to_um [lindex [dict get $spans $group] 0]]
    }] ", "]
  }

  # Beams all R0 at one x, so that one layout, one budget and one set of feed sites serve all
  # four places
  judge beam_orientation {
    set columns {}
    dict for {index inst} $beams {
      if {[$inst getOrient] ne "R0"} {
        fault beam_orientation "[plain_name [$inst getName]] is turned [$inst getOrient]"
      }
      dict lappend columns [[$inst getBBox] xMin] [plain_name [$inst getName]]
    }
    if {[dict size $beams] != 4} {
      fault beam_orientation "[dict size $beams] beam partitions, not 4"
    }
    if {[dict size $columns] > 1} {
      fault beam_orientation "beams at more than one x: [join [lmap {x names} $columns {format "%s at %.3f um" [join $names {, }] [to_um $x]}] {; }]"
    }
    note beam_orientation [format "%d beams at x = %.3f um" [dict size $beams] [to_um [lindex [dict keys $columns] 0]]]
  }

  # Outline goals of the specification: at most 72,000 um2, 0.6212 to 0.6289 times as wide as
  # high. Sign-off's goal for the aspect names figures that its runs do not measure, so this
  # rule stands in for it.
  judge outline {
    set outline_die [$block getDieArea]
    set outline_width [to_um [$outline_die dx]]
    set outline_height [to_um [$outline_die dy]]
    set outline_area [expr {$outline_width * $outline_height}]
    set outline_aspect [expr {$outline_width / $outline_height}]
    if {$outline_area > 72000.0} {
      fault outline [format "die area %.0f um2, over 72,000 um2" $outline_area]
    }
    if {$outline_aspect < 0.6212 || $outline_aspect > 0.6289} {
      fault outline [format "width over height %.4f, outside 0.6212 to 0.6289" $outline_aspect]
    }
    note outline [format "%.3f x %.3f um, %.0f um2, width over height %.4f" $outline_width $outline_height $outline_area $outline_aspect]
  }

  # Partition origins on a 2.16 um grid in y, 45 tracks of M4, so that the partitions' west and
  # east pins fall on the top's M4 tracks
  set origin_grid 2.16
  judge origins {
    set grid [expr {round($origin_grid * $dbu)}]
    set origins {}
    foreach inst $partition_insts {
      set y [expr {[[$inst getBBox] yMin] - [lindex $die 1]}]
      if {$y % $grid != 0} {
        fault origins [format "%s at y = %.3f um is off the %.2f um grid" [plain_name [$inst getName]] [to_um $y] $origin_grid]
      }
      lappend origins [format "%s %.2f" [plain_name [$inst getName]] [to_um $y]]
    }
    note origins "y on the $origin_grid um grid: [join [lsort -dictionary $origins] {, }]"
  }

  # The top's M7 supply straps clear the west and east edges of every partition by 0.8 um, so
  # that every M6 to M7 via lies inside the partition and no strap covers its edge pins. The
  # straps run north to south, so the other edges meet them only at right angles.
  set strap_clearance 0.8
  judge strap_clearance {
    set straps {}
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "no net $net_name"
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
            lappend straps [list $net_name [rect $sbox]]
          }
        }
      }
    }
    if {[llength $straps] == 0} {
      error "no supply strap on M7"
    }
    set least ""
    foreach inst $partition_insts {
      set name [plain_name [$inst getName]]
      lassign [rect [$inst getBBox]] x0 y0 x1 y1
      foreach side {west east} x [list $x0 $x1] {
        foreach strap $straps {
          lassign [lindex $strap 1] sx0 sy0 sx1 sy1
          if {$sy1 <= $y0 || $sy0 >= $y1} {
            continue
          }
          set gap [to_um [expr {max($sx0 - $x, $x - $sx1, 0)}]]
          set text [format "%s %s edge at x = %.3f um, %.3f um from the %s strap at %.3f to %.3f um" \
            $name $side [to_um $x] $gap [lindex $strap 0] [to_um $sx0] [to_um $sx1]]
          if {$gap < $strap_clearance} {
            fault strap_clearance $text
          }
          if {$least eq "" || $gap < [lindex $least 0]} {
            set least [list $gap $text]
          }
        }
      }
    }
    note strap_clearance "[llength $straps] straps on M7, least clearance: [lindex $least 1]"
  }

  # Channels: every gap along each partition edge, to the nearest partition or SRAM in front of
  # it or else to the die edge, at most 12 um. Where the specification sizes a gap from the
  # top's own logic in it, the level's settings list it in sized_channels as
  # {INSTANCE SIDE LIMIT ?FACING?}, FACING being an instance pattern or "die", and that limit
  # holds instead. An entry that matches no gap fails, so a stale one cannot hide a change.
  set channel_limit 12.0
  judge channels {
    if {[llength $partition_insts] == 0} {
      error "no partitions placed"
    }

    # The limits call the settings' procedures, which use these two of the floorplan stage
    proc snap_up {value grid} {
      return [expr {ceil($value / $grid - 1e-9) * $grid}]
    }
    set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set sized {}
    if {[info exists sized_channels]} {
      set sized $sized_channels
    }

    # A limit may be an expression on the masters, such as a call of a procedure of the settings
    set sized_limits {}
    foreach entry $sized {
      if {[llength $entry] ni {3 4} || [lindex $entry 1] ni {north south east west}
          || [catch {uplevel #0 [list expr [lindex $entry 2]]} value] || ![string is double -strict $value]} {
        error "sized_channels entry '$entry' is not {INSTANCE SIDE LIMIT ?FACING?}"
      }
      lappend sized_limits $value
    }
    set used [lrepeat [llength $sized] 0]

    set gaps {}
    foreach inst $partition_insts {
      foreach side {north south east west} {
        foreach gap [edge_gaps $inst $side [concat $srams $partition_insts]] {
          lappend gaps [concat [list [plain_name [$inst getName]] $side] $gap]
        }
      }
    }

    set widest {}
    set exempt {}
    foreach gap $gaps {
      lassign $gap name side low high distance facing
      set limit $channel_limit
      set listed 0
      set index 0
      foreach entry $sized entry_limit $sized_limits {
        lassign $entry pattern entry_side - entry_facing
        if {$entry_facing eq ""} {
          set entry_facing *
        }
        if {[string match $pattern $name] && $side eq $entry_side && [string match $entry_facing $facing]} {
          set limit $entry_limit
          set listed 1
          lset used $index 1
          break
        }
        incr index
      }
      set span [format "%s %.3f to %.3f um" [expr {$side in {north south} ? "x" : "y"}] $low $high]
      set text [format "%s %s: %.3f um to %s (%s)" $name $side $distance \
        [expr {$facing eq "die" ? "the die edge" : $facing}] $span]
      if {$distance > $limit} {
        fault channels [format "%s, over %g um" $text $limit]
      } elseif {$listed} {
        lappend exempt [format "%s %s to %s %.3f of %.3f um" $name $side $facing $distance $limit]
      } elseif {$widest eq "" || $distance > [lindex $widest 0]} {
        set widest [list $distance $text]
      }
    }
    foreach entry $sized flag $used {
      if {!$flag} {
        fault channels "sized_channels entry '$entry' matches no gap"
      }
    }
    note channels [format "%d gaps along %d partitions, widest plain one %s" [llength $gaps] \
      [llength $partition_insts] [expr {$widest eq "" ? "none" : [lindex $widest 1]}]]
    if {[llength $exempt] > 0} {
      note channels "sized: [join $exempt {, }]"
    }
  }
}

# Routing layers: partitions M1 to M6 with supply pins on M6; the top's signals M2 to M7
if {$level in $partitions} {
  set lowest_layer 1
  set highest_layer 6
  set supply_pin_layer M6
} else {
  set lowest_layer 2
  set highest_layer 7
  set supply_pin_layer ""
}

proc layer_range {setting} {
  if {![regexp {^M(\d+)-M(\d+)$} $setting -> low high]} {
    error "layer range '$setting' is not of the form Mi-Mj"
  }
  return [list $low $high]
}

judge routing_layers {
  set levels {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set levels [$layer getName] [$layer getRoutingLevel]
    }
  }
  foreach {name setting} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [layer_range $setting] low high
    if {$low < $lowest_layer || $high > $highest_layer} {
      fault routing_layers "the flow sets $name $setting, outside M$lowest_layer-M$highest_layer"
    }
  }
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  if {$low < $lowest_layer || $high > $highest_layer} {
    fault routing_layers "the database routes on M$low-M$high, outside M$lowest_layer-M$highest_layer"
  }

  # Signal ports and wires
  foreach bterm $signal_ports {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set index [dict get $levels $layer]
        if {$index < $lowest_layer || $index > $highest_layer} {
          fault routing_layers "port [$bterm getName] on $layer"
        }
      }
    }
  }

  # Supply pins of a partition on M6, and its grid no higher
  if {$supply_pin_layer ne ""} {
    set on_layer 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer eq $supply_pin_layer} {
            incr on_layer
          } elseif {[dict get $levels $layer] > $highest_layer} {
            fault routing_layers "supply port [$bterm getName] on $layer"
          }
        }
      }
    }
    if {$on_layer == 0} {
      fault routing_layers "no supply pin on $supply_pin_layer"
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
              set via [$sbox getTechVia]
            }
            set layer [$via getTopLayer]
          } else {
            set layer [$sbox getTechLayer]
          }
          if {[dict get $levels [$layer getName]] > $highest_layer} {
            fault routing_layers "supply net [$net getName] has a shape on [$layer getName]"
            break
          }
        }
      }
    }
    note routing_layers "$on_layer supply pin shapes on $supply_pin_layer"
  }
  note routing_layers "signal $signal_layers, clock $clock_layers, database M$low-M$high"
}

# Scan chains as the flow lists them: "chain SCAN_IN SCAN_OUT CLOCK COUNT" and one flop a line
set chains {}
judge scan_list {
  if {![file exists $chain_file]} {
    error "no chain list $chain_file"
  }
  set file [open $chain_file]
  set lines [split [read -nonewline $file] \n]
  close $file
  set chain ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> scan_in scan_out clock count]} {
      set chain [llength $chains]
      lappend chains [dict create scan_in $scan_in scan_out $scan_out clock $clock count $count flops {}]
    } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> flop]} {
      set entry [lindex $chains $chain]
      dict lappend entry flops $flop
      lset chains $chain $entry
    } else {
      error "line $number of $chain_file not understood: '$line'"
    }
  }
  if {[llength $chains] == 0} {
    error "$chain_file lists no chain"
  }

  # As many chains on each clock as the flow sets, each as long as its header says
  set expected {}
  foreach {clock count} $scan_chains {
    dict set expected $clock $count
  }
  set found {}
  foreach entry $chains {
    dict incr found [dict get $entry clock]
    if {[llength [dict get $entry flops]] != [dict get $entry count]} {
      fault scan_list "chain [dict get $entry scan_in] lists [llength [dict get $entry flops]] flops, its header [dict get $entry count]"
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
    fault scan_list "chains by clock $found, the flow sets $expected"
  }
  note scan_list "[llength $chains] chains in $chain_file"
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of a net through buffers and inverters: "port NAME", "pin INST/PIN" or "none"
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list pin $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc describe {source} {
  switch [lindex $source 0] {
    port { return "port [lindex $source 1]" }
    pin { return "[plain_name [[lindex $source 1] getName]]/[lindex $source 2]" }
  }
  return "nothing"
}

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver_inst findITerm CLK]
    } elseif {[is_repeater [$driver_inst getMaster]]} {
      set iterm [$driver_inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage: a flop whose data comes, through buffers and inverters alone,
# from a flop on another clock or with an asynchronous set or reset, or a flop named as
# stage 0 of a synchronizer instance
proc is_first_stage {inst clock_by} {
  if {[regexp {(^|\.)[^.]*sync[^.]*\.stage\[0\]} [plain_name [$inst getName]]]} {
    return 1
  }
  set source [source_of [[$inst findITerm D] getNet]]
  if {[lindex $source 0] ne "pin"} {
    return 0
  }
  set from [lindex $source 1]
  if {![is_flop [$from getMaster]]} {
    return 0
  }
  if {[string match DFFAS* [[$from getMaster] getName]]} {
    return 1
  }
  if {![dict exists $clock_by $from]} {
    dict set clock_by $from [clock_of $from]
  }
  return [expr {[dict get $clock_by $from] ne [dict get $clock_by $inst]}]
}

# Flops of the netlist, and their clocks
set scan_flops {}
set plain_flops {}
set clock_by {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  dict set clock_by $inst [clock_of $inst]
  if {[string match SDF* [$master getName]]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}

# Chains resolved to instances; a name that the netlist lacks fails every scan rule below
set chain_insts {}
set unresolved 0
foreach entry $chains {
  set insts {}
  foreach name [dict get $entry flops] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr unresolved
      if {$unresolved <= 5} {
        fault scan_list "$name, listed on chain [dict get $entry scan_in], is not in the netlist"
      }
      continue
    }
    lappend insts $inst
  }
  lappend chain_insts $insts
}
if {$unresolved > 5} {
  fault scan_list "[expr {$unresolved - 5}] more listed flops are not in the netlist"
}

set max_chain_length 1200
judge scan_length {
  if {[llength $chains] == 0} {
    error "no chains read"
  }
  set longest 0
  foreach entry $chains insts $chain_insts {
    set length [llength [dict get $entry flops]]
    set longest [expr {max($longest, $length)}]
    if {$length > $max_chain_length} {
      fault scan_length "chain [dict get $entry scan_in] holds $length flops, over $max_chain_length"
    }
    if {$length == 0} {
      fault scan_length "chain [dict get $entry scan_in] is empty"
    }
  }
  note scan_length "longest $longest flops"
}

judge scan_domains {
  if {[llength $chains] == 0} {
    error "no chains read"
  }
  foreach entry $chains insts $chain_insts {
    set clocks {}
    foreach inst $insts {
      set clock [dict get $clock_by $inst]
      if {$clock eq ""} {
        fault scan_domains "clock of [plain_name [$inst getName]] not traced to a port"
        continue
      }
      dict incr clocks $clock
    }
    if {[dict size $clocks] > 1} {
      fault scan_domains "chain [dict get $entry scan_in] mixes clocks: $clocks"
    } elseif {[dict size $clocks] == 1 && [dict keys $clocks] ne [dict get $entry clock]} {
      fault scan_domains "chain [dict get $entry scan_in] is listed on [dict get $entry clock], its flops are on [dict keys $clocks]"
    }
  }
}

judge scan_ends {
  if {[llength $chains] == 0} {
    error "no chains read"
  }
  set first_stages 0
  foreach inst $scan_flops {
    if {[is_first_stage $inst $clock_by]} {
      incr first_stages
    }
  }
  foreach entry $chains insts $chain_insts {
    set last [lindex $insts end]
    if {$last ne "" && [is_first_stage $last $clock_by]} {
      fault scan_ends "chain [dict get $entry scan_in] ends on [plain_name [$last getName]], a synchronizer's first stage"
    }
  }
  note scan_ends "$first_stages synchronizer first stages among the scan flops"
}

# Chains turned toward their scan pins (specification, Scan): each end of a chain no further
# from its own pin than the chain's median flop, with one band of 5 um for the flop's place,
# and at most two steps along the chain, pins included, that run more than half the level's
# width away from the pins' edge, one out and one back, so that no chain crosses the level
# once a band
judge scan_order {
  if {[llength $chains] == 0} {
    error "no chains read"
  }
  set die [$block getDieArea]
  set slack [expr {5.0 * $::dbu}]
  set worst_end ""
  set most_crossings 0
  foreach entry $chains insts $chain_insts {
    set scan_in [dict get $entry scan_in]
    if {[llength $insts] == 0} {
      continue
    }
    set points {}
    foreach name [list $scan_in [dict get $entry scan_out]] {
      set port [$block findBTerm $name]
      if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
        error "no pin of port $name"
      }
      set box [[lindex [$port getBPins] 0] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    lassign $points in_pin out_pin
    # The pins' edge decides which extent of a step counts: across the level from it
    lassign $in_pin px py
    set gaps [list [expr {[$die xMax] - $px}] x [expr {$px - [$die xMin]}] x [expr {[$die yMax] - $py}] y [expr {$py - [$die yMin]}] y]
    set axis [lindex [lsort -real -index 0 [lmap {gap axis} $gaps {list $gap $axis}]] 0 1]
    set width [expr {$axis eq "x" ? [$die xMax] - [$die xMin] : [$die yMax] - [$die yMin]}]

    set flops {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set distances [lsort -real [lmap flop $flops {
      expr {abs([lindex $flop 0] - $px) + abs([lindex $flop 1] - $py)}
    }]]
    set median [lindex $distances [expr {[llength $distances] / 2}]]
    foreach {end pin label} [list [lindex $flops 0] $in_pin first [lindex $flops end] $out_pin last] {
      set distance [expr {abs([lindex $end 0] - [lindex $pin 0]) + abs([lindex $end 1] - [lindex $pin 1])}]
      if {$distance > $median + $slack} {
        fault scan_order [format "chain %s: its %s flop lies %.1f um from its pin, its median flop %.1f um" \
          $scan_in $label [to_um $distance] [to_um $median]]
      }
      if {$worst_end eq "" || $distance - $median > [lindex $worst_end 0]} {
        set worst_end [list [expr {$distance - $median}] $scan_in]
      }
    }
    set path [concat [list $in_pin] $flops [list $out_pin]]
    set crossings 0
    set index [expr {$axis eq "x" ? 0 : 1}]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      if {abs([lindex $to $index] - [lindex $from $index]) > $width / 2.0} {
        incr crossings
      }
    }
    if {$crossings > 2} {
      fault scan_order "chain $scan_in crosses more than half the level's width $crossings times, at most 2"
    }
    set most_crossings [expr {max($most_crossings, $crossings)}]
  }
  note scan_order [format "worst end %+.1f um from its chain's median flop (%s), at most %d crossings a chain" \
    [to_um [lindex $worst_end 0]] [lindex $worst_end 1] $most_crossings]
}

# Every scan flop on exactly one chain, and the netlist shifts through each chain in the
# listed order, from its scan input port to its scan output port
judge scan_coverage {
  if {[llength $chains] == 0} {
    error "no chains read"
  }
  set on_chain {}
  foreach insts $chain_insts {
    foreach inst $insts {
      dict incr on_chain $inst
    }
  }
  # The spare flops are the one exception: they stay off every chain, so that a metal-only fix
  # can take one without breaking a chain, and checks/spares.tcl holds them to that
  set missing 0
  set spares 0
  foreach inst $scan_flops {
    if {[regexp {^spare_.+_flop\d+$} [$inst getName]]} {
      incr spares
      continue
    }
    if {![dict exists $on_chain $inst]} {
      incr missing
      if {$missing <= 5} {
        fault scan_coverage "[plain_name [$inst getName]] is on no chain"
      }
    } elseif {[dict get $on_chain $inst] > 1} {
      fault scan_coverage "[plain_name [$inst getName]] is listed [dict get $on_chain $inst] times"
    }
  }
  if {$missing > 5} {
    fault scan_coverage "[expr {$missing - 5}] more scan flops are on no chain"
  }

  # Plain flops are left only where a flop has an asynchronous set or reset (the reset
  # synchronizers), for which the kit has no scan flop
  foreach inst $plain_flops {
    if {![string match DFFAS* [[$inst getMaster] getName]]} {
      fault scan_coverage "[plain_name [$inst getName]] ([[$inst getMaster] getName]) is not a scan flop"
    }
  }

  set broken 0
  foreach entry $chains insts $chain_insts {
    set scan_in [dict get $entry scan_in]
    set expected [list port $scan_in]
    foreach inst $insts {
      set source [source_of [[$inst findITerm SI] getNet]]
      if {$source ne $expected} {
        incr broken
        if {$broken <= 5} {
          fault scan_coverage "chain $scan_in: [plain_name [$inst getName]] shifts from [describe $source], not from [describe $expected]"
        }
      }
      set expected [list pin $inst QN]
    }
    set port [$block findBTerm [dict get $entry scan_out]]
    if {$port eq "NULL"} {
      fault scan_coverage "chain $scan_in: no port [dict get $entry scan_out]"
      continue
    }
    set source [source_of [$port getNet]]
    if {$source ne $expected} {
      fault scan_coverage "chain $scan_in: [dict get $entry scan_out] is driven from [describe $source], not from [describe $expected]"
    }
  }
  if {$broken > 5} {
    fault scan_coverage "[expr {$broken - 5}] more flops shift from elsewhere than the list says"
  }
  note scan_coverage "[llength $scan_flops] scan flops ($spares spares off the chains), [llength $plain_flops] flops with asynchronous set or reset"
}

# Report
set passed 0
set failed 0
foreach rule $rules {
  if {[dict exists $faults $rule]} {
    incr failed
    foreach text [dict get $faults $rule] {
      puts "FAIL $level $rule: $text"
    }
  } else {
    incr passed
    set text ""
    if {[dict exists $notes $rule]} {
      set text ": [join [dict get $notes $rule] {; }]"
    }
    puts "PASS $level $rule$text"
  }
}
puts "floorplan check of $level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
