# Floorplan: outline, rows and tracks, SRAMs or partitions, pins, taps, then the scan swap

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/spare_island.tcl

# The revision field's tie cells are kept from here on, so that no optimizer merges or removes
# them
if {[info exists revision_ties]} {
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match $revision_ties [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  if {$kept == 0} {
    error "no instance matches the revision ties $revision_ties"
  }
}

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set scan_master SDFHx1_ASAP7_75t_R

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Area after the scan swap: every plain flop counted at its scan twin's size
proc design_area {} {
  set scan_area [master_area [[ord::get_db] findMaster $::scan_master]]
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[string match DFFHQN* [$master getName]]} {
      set cells [expr {$cells + $scan_area}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [list $cells $macros]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Macros of one master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# Macros whose names match a pattern, in name order
proc macros_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] == 0} {
    error "no macro matches $pattern"
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# Orientation that turns a macro's signal pins to the east or west
proc facing_orient {master facing} {
  set pin_x 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set pins_west [expr {$pin_x / $count < [$master getWidth] / 2.0}]
  if {($facing eq "east") == $pins_west} {
    return MY
  }
  return R0
}

# Stack macros in a column, with their pins turned to one side. The column lies flush with
# the west or east core edge, or has its west side at a given x. It starts at the south or
# north core edge, is centred on the core's middle, or starts at a given y. The gap between
# macros lies inside the row keep-out.
proc stack_macros {column facing anchor insts} {
  set core [$::block getCoreArea]
  set gap [expr {2 * $::halo_y}]
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + [to_um [[$inst getMaster] getHeight]] + $gap}]
  }
  set height [expr {$height - $gap}]
  switch $anchor {
    south { set y [to_um [$core yMin]] }
    north { set y [expr {[to_um [$core yMax]] - $height}] }
    middle { set y [expr {([to_um [$core yMin]] + [to_um [$core yMax]] - $height) / 2.0}] }
    default { set y $anchor }
  }

  # Pin centres of the SRAMs fall on M4 tracks at a 0.048 um origin. A column at the north
  # edge is stacked downward so that its first macro stays inside the core.
  set step 1
  if {$anchor eq "north"} {
    set step -1
    set y [to_um [$core yMax]]
  }
  foreach inst $insts {
    set master [$inst getMaster]
    set width [to_um [$master getWidth]]
    set height [to_um [$master getHeight]]
    switch $column {
      west { set x [to_um [$core xMin]] }
      east { set x [expr {[to_um [$core xMax]] - $width}] }
      default { set x [snap_down $column 0.001] }
    }
    if {$step > 0} {
      set y [snap_up $y 0.048]
      set bottom $y
      set y [expr {$y + $height + $gap}]
    } else {
      set bottom [snap_down [expr {$y - $height}] 0.048]
      set y [expr {$bottom - $gap}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $bottom] \
      -orientation [facing_orient $master $facing] -exact
  }
}

# Ports in the given order (bus bits from the lowest), spread evenly from one point to
# another along an edge (in um from the south-west corner), on the tracks of the layer that
# crosses that edge. The first port stands at FROM, which may lie north or east of TO.
proc spread_pins {edge from to patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  if {$from > $to} {
    lassign [list $to $from] from to
    set ports [lreverse $ports]
  }
  set die [$::block getDieArea]
  set pitch 0.048
  set offset 0.012
  if {$edge in {south north}} {
    set layer M5
    set size {0.024 0.24}
  } else {
    set layer M4
    set size {0.24 0.024}
  }
  # Whole tracks from the first pin, so that a row of pins repeats exactly wherever it is drawn
  set from [expr {$offset + round(($from - $offset) / $pitch) * $pitch}]
  set tracks [expr {round(($to - $offset) / $pitch) - round(($from - $offset) / $pitch)}]
  set count [llength $ports]
  if {$count > 1 && $tracks < $count - 1} {
    error "$count pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set track [expr {$count > 1 ? (2 * $index * $tracks + $count - 1) / (2 * ($count - 1)) : 0}]
    set along [expr {$from + $track * $pitch}]
    # The location is the pin centre, half its length inside the edge
    set inset 0.12
    switch $edge {
      south { set location [list $along [expr {[to_um [$die yMin]] + $inset}]] }
      north { set location [list $along [expr {[to_um [$die yMax]] - $inset}]] }
      west { set location [list [expr {[to_um [$die xMin]] + $inset}] $along] }
      east { set location [list [expr {[to_um [$die xMax]] - $inset}] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# The same, with the ends given as shares of the edge's length
proc place_edge_pins {edge from to patterns} {
  set die [$::block getDieArea]
  if {$edge in {south north}} {
    set length [to_um [$die dx]]
  } else {
    set length [to_um [$die dy]]
  }
  spread_pins $edge [expr {$from * $length}] [expr {$to * $length}] $patterns
}

# Outline
lassign [design_area] cell_area macro_area
if {[llength $blocks] == 0} {
  # Taps stand at both ends of each row and every 25 um in alternate rows. A partition's
  # height is a whole number of rows and its width a whole number of sites.
  set width [snap_up $die_width $site_width]
  if {abs($width - $die_width) > 1e-6} {
    error "partition width $die_width um is not a whole number of sites"
  }
  set height [expr {$rows * $row_height}]

  # Rows stop short of the west and east edges, where the signal pins stand on M4 and reach
  # 0.24 um into the die, so that no rail, strap or via stack of the grid runs under a pin.
  # A partition that abuts another of its kind on its north edge leaves its top row empty:
  # with rows to both edges, the two partitions' edge rails lay 18 nm apart and their M1 to M2
  # vias broke the via spacing rule all along the seam.
  if {![info exists pin_margin_sites]} {
    set pin_margin_sites 10
  }
  if {![info exists north_free_rows]} {
    set north_free_rows 0
  }
  set pin_margin [expr {$pin_margin_sites * $site_width}]
  set core_top [expr {$height - $north_free_rows * $row_height}]
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $pin_margin 0 [expr {$width - $pin_margin}] $core_top] -site $site
} else {
  lassign [top_outline] die core
  initialize_floorplan -die_area $die -core_area $core -site $site
}
source $platform_dir/openRoad/make_tracks.tcl

place_macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

place_ports
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place on an edge"
  }
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

source $flow_dir/scan_swap.tcl

# Utilization: cells, taps and macros over the core, and with the spare islands that global
# placement adds
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
lassign [design_area] cell_area macro_area
set spare_area [expr {[dict size $spare_islands] * [spare_island_area]}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%, %.2f%% with %d spare islands (%.1f um2)" \
  [to_um [$core dx]] [to_um [$core dy]] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}] [dict size $spare_islands] $spare_area]
if {[info exists sizing_utilization]} {
  puts [format "floorplan: outline sized for %.0f%% utilization" [expr {100.0 * $sizing_utilization}]]
}

write_stage
