# Spare islands and revision ties on one level's placed or final database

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
set feed_file [file join [file dirname [file normalize $flow_dir]] signoff $level.feeds.toml]
if {[info exists ::env(FEEDS)]} {
  set feed_file $::env(FEEDS)
}

# Spares that a metal-only ECO took: USED names its stage report, whose connect lines give each
# pin that the edits joined to a net
set used {}
if {[info exists ::env(USED)]} {
  set file [open $::env(USED)]
  foreach line [split [read $file] \n] {
    if {[regexp {^  connect (spare_\S+) (\S+) (\S+)$} $line -> inst_name pin net_name]} {
      dict set used $inst_name $pin $net_name
    }
  }
  close $file
  if {[dict size $used] == 0} {
    puts "FAIL used: $::env(USED) names no spare"
    puts "SPARES FAIL $level"
    exit 1
  }
}

# What an island holds: kind, family and count, all RVT
set make_up {
  flop {SDFHx1 2}
  nand {NAND2 4}
  nor {NOR2 4}
  inv {INV 2}
  buf {BUF 2}
  aoi {AOI22 2}
  oai {OAI22 2}
  xor {XOR2 1}
  tiehi {TIEHI 1}
  tielo {TIELO 1}
}
set least_islands {fde_beam 14 fde_adapt 16 fde_top 6}
set pin_edge_clearance 5.0
set feed_via {0.544 0.288}

# Coverage: every row site lies within this distance of an island's centre, at every level.
# The top's rows are the west strip, the top core, the plain channels and the east channel,
# all of which hold logic that a metal-only fix may have to reach, so they are held to the
# same reach as the partitions' rows.
set coverage_reach 30.0
set coverage_step 0.27

# A feed site file fits the outline when every site lies on an M6 supply pin of its net and no
# stretch of such a pin longer than this goes without a site. The top's straps of one net land
# every 5.4 um, so a longer stretch means that the file was written for another outline.
set feed_stretch 10.8

# Results by rule, as in the floorplan check
set rules {}
set faults {}
set notes {}

proc fault {rule text} {
  dict lappend ::faults $rule $text
}

proc note {rule text} {
  dict lappend ::notes $rule $text
}

proc judge {rule body} {
  lappend ::rules $rule
  if {[catch {uplevel #0 $body} message]} {
    fault $rule "cannot be judged: $message"
  }
}

set blocks {}
if {$level ni [dict keys $least_islands] || [catch {source [file join $flow_dir $level.tcl]} message]} {
  puts "FAIL settings: no settings for level $level"
  puts "SPARES FAIL $level"
  exit 1
}
if {![info exists spare_islands]} {
  puts "FAIL settings: [file join $flow_dir $level.tcl] sets no spare_islands"
  puts "SPARES FAIL $level"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {hypot(max($bx0 - $ax1, $ax0 - $bx1, 0.0), max($by0 - $ay1, $ay0 - $by1, 0.0))}]
}

proc show {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" {*}$box]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Islands by name from the instances spare_ISLAND_KINDn
set islands {}
set macros {}
set srams {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([a-z]+)(\d+)$} [$inst getName] -> island kind number]} {
    dict lappend islands $island [list $kind $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] ni {fde_beam fde_adapt}} {
      lappend srams $inst
    }
  }
}
set island_boxes {}
dict for {island cells} $islands {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach cell $cells {
    lassign [box_of [lindex $cell 1]] cx0 cy0 cx1 cy1
    set x0 [expr {min($x0, $cx0)}]
    set y0 [expr {min($y0, $cy0)}]
    set x1 [expr {max($x1, $cx1)}]
    set y1 [expr {max($y1, $cy1)}]
  }
  dict set island_boxes $island [list $x0 $y0 $x1 $y1]
}

judge count {
  set planned [dict size $spare_islands]
  set least [dict get $least_islands $level]
  if {[dict size $islands] < $least} {
    fault count "[dict size $islands] islands, fewer than $least"
  }
  foreach island [dict keys $spare_islands] {
    if {![dict exists $islands $island]} {
      fault count "island $island of the settings is missing"
    }
  }
  foreach island [dict keys $islands] {
    if {![dict exists $spare_islands $island]} {
      fault count "island $island is not in the settings"
    }
  }
  note count "[dict size $islands] islands, $planned planned, at least $least"
}

judge make_up {
  dict for {island cells} $islands {
    set found {}
    foreach cell $cells {
      lassign $cell kind inst
      set master [[$inst getMaster] getName]
      dict incr found $kind
      if {![dict exists $make_up $kind]} {
        fault make_up "[$inst getName]: no spare of kind $kind"
        continue
      }
      set family [lindex [dict get $make_up $kind] 0]
      if {![regexp "^${family}(x\\d+f?)?_ASAP7_75t_R\$" $master]} {
        fault make_up "[$inst getName] is $master, not an RVT $family"
      }
      if {[regexp {x1p|xp} $master]} {
        fault make_up "[$inst getName] is $master, a size the flow keeps from use"
      }
    }
    dict for {kind expected} $make_up {
      lassign $expected family count
      set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
      if {$have != $count} {
        fault make_up "island $island holds $have $family, not $count"
      }
    }
  }
  set total 0
  dict for {kind expected} $make_up {
    incr total [lindex $expected 1]
  }
  note make_up "$total cells an island"
}

# Rows by height, with their spans and site origins
set row_spans {}
set row_boxes {}
set row_height 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [to_um [[$row getSite] getWidth]]
  set row_height [to_um [[$row getSite] getHeight]]
  dict lappend row_spans [$box yMin] [list [to_um [$box xMin]] [to_um [$box xMax]] $site]
  lappend row_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

judge rows {
  dict for {island cells} $islands {
    foreach cell $cells {
      set inst [lindex $cell 1]
      set name [$inst getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault rows "$name is [$inst getPlacementStatus], not fixed"
      }
      set box [$inst getBBox]
      set placed 0
      if {[dict exists $row_spans [$box yMin]]} {
        foreach span [dict get $row_spans [$box yMin]] {
          lassign $span x0 x1 site
          set x [to_um [$box xMin]]
          set offset [expr {($x - $x0) / $site}]
          if {$x >= $x0 - 1e-6 && [to_um [$box xMax]] <= $x1 + 1e-6 && abs($offset - round($offset)) < 1e-3} {
            set placed 1
          }
        }
      }
      if {!$placed} {
        fault rows "$name at [show [box_of $inst]] stands on no row site"
      }
    }
    # Two rows, or three for the islands that the settings name as narrow
    lassign [dict get $island_boxes $island] x0 y0 x1 y1
    set allowed 2
    if {[info exists spare_narrow_islands]} {
      foreach pattern $spare_narrow_islands {
        if {[string match $pattern $island]} {
          set allowed 3
        }
      }
    }
    set spanned [expr {round(($y1 - $y0) / $row_height)}]
    if {$spanned > $allowed} {
      fault rows "island $island spans $spanned rows, more than $allowed"
    }
  }
}

# Pin edge of each SRAM, the edge nearest the mean of its signal pins
proc pin_edge {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  if {$count == 0} {
    error "[$inst getName] has no signal pins"
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set edges [list [expr {$x - $x0}] [list $x0 $y0 $x0 $y1] [expr {$x1 - $x}] [list $x1 $y0 $x1 $y1] \
    [expr {$y - $y0}] [list $x0 $y0 $x1 $y0] [expr {$y1 - $y}] [list $x0 $y1 $x1 $y1]]
  return [lindex [lsort -real -stride 2 -index 0 $edges] 1]
}

judge pin_edges {
  set nearest 1e9
  foreach sram $srams {
    set edge [pin_edge $sram]
    dict for {island box} $island_boxes {
      set gap [distance $box $edge]
      set nearest [expr {min($nearest, $gap)}]
      if {$gap < $pin_edge_clearance} {
        fault pin_edges [format "island %s at %s is %.2f um from the pin edge of %s" $island [show $box] $gap [$sram getName]]
      }
    }
  }
  note pin_edges [format "nearest %.2f um from an SRAM pin edge, %d SRAMs" $nearest [llength $srams]]
}

set keep_outs {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  lappend keep_outs [list [$macro getName] [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]
}

judge halo {
  dict for {island box} $island_boxes {
    foreach zone $keep_outs {
      if {[overlaps $box [lindex $zone 1]]} {
        fault halo "island $island at [show $box] lies in the halo of [lindex $zone 0]"
      }
    }
  }
  note halo [format "halo %.2f x %.2f um around %d macros" $halo_x $halo_y [llength $macros]]
}

judge feed_sites {
  if {[llength $blocks] > 0} {
    note feed_sites "none at the top, whose feed sites lie inside the partitions"
  } else {
    set file [open $feed_file]
    set net_name ""
    set sites {}
    foreach line [split [read $file] \n] {
      if {[regexp {^sources\.(\S+) = \[} $line -> net_name]} {
        continue
      }
      if {[regexp {^\s*\["M6", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
        if {$net_name eq ""} {
          error "a site of $feed_file stands before any net"
        }
        dict lappend sites $net_name [list $x $y]
      }
    }
    close $file
    if {[dict size $sites] == 0} {
      error "no feed sites in $feed_file"
    }

    # The file fits this outline: sites on the M6 pins of their net, and every such pin fed
    set off {}
    set unfed {}
    set pins 0
    set count 0
    dict for {net_name list} $sites {
      set bterm [$block findBTerm $net_name]
      if {$bterm eq "NULL"} {
        error "$feed_file names $net_name, which is no port"
      }
      set on_pin {}
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            dict set on_pin [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]] {}
          }
        }
      }
      foreach site $list {
        incr count
        lassign $site x y
        set found ""
        foreach pin_box [dict keys $on_pin] {
          lassign $pin_box px0 py0 px1 py1
          if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} {
            set found $pin_box
            break
          }
        }
        if {$found eq ""} {
          lappend off "$net_name ($x $y)"
        } else {
          dict lappend on_pin $found $x
        }
      }
      dict for {pin_box xs} $on_pin {
        incr pins
        lassign $pin_box px0 py0 px1 py1
        set last $px0
        set stretch 0.0
        foreach x [concat [lsort -real $xs] $px1] {
          set stretch [expr {max($stretch, $x - $last)}]
          set last $x
        }
        if {$stretch > $feed_stretch} {
          lappend unfed [list $stretch [format "%.1f um on the %s pin at y = %.3f um" $stretch $net_name [expr {($py0 + $py1) / 2}]]]
        }
      }
    }
    if {[llength $off] > 0} {
      fault feed_sites "[llength $off] of $count sites of $feed_file lie on no M6 pin of their net, first [lindex $off 0]"
    }
    if {[llength $unfed] > 0} {
      fault feed_sites [format "%d of %d M6 supply pins go more than %.1f um without a site of %s, longest %s" \
        [llength $unfed] $pins $feed_stretch $feed_file [lindex [lsort -real -decreasing -index 0 $unfed] 0 1]]
    }
    if {[llength $off] > 0 || [llength $unfed] > 0} {
      error "$feed_file was written for another outline; write it again from the top"
    }

    lassign $feed_via via_x via_y
    dict for {net_name list} $sites {
      foreach site $list {
        lassign $site x y
        set box [list [expr {$x - $via_x / 2}] [expr {$y - $via_y / 2}] [expr {$x + $via_x / 2}] [expr {$y + $via_y / 2}]]
        dict for {island island_box} $island_boxes {
          if {[overlaps $island_box $box]} {
            fault feed_sites "island $island at [show $island_box] covers the $net_name feed site at ($x $y)"
          }
        }
      }
    }
    note feed_sites "$count sites in $feed_file"
  }
}

# Clear span through an island between halos or core edges, across x and across y
judge channels {
  set core [$block getCoreArea]
  set narrowest 1e9
  dict for {island box} $island_boxes {
    lassign $box x0 y0 x1 y1
    set low_x [to_um [$core xMin]]
    set high_x [to_um [$core xMax]]
    set low_y [to_um [$core yMin]]
    set high_y [to_um [$core yMax]]
    foreach zone $keep_outs {
      lassign [lindex $zone 1] zx0 zy0 zx1 zy1
      if {$zy0 < $y1 && $y0 < $zy1} {
        if {$zx1 <= $x0} { set low_x [expr {max($low_x, $zx1)}] }
        if {$zx0 >= $x1} { set high_x [expr {min($high_x, $zx0)}] }
      }
      if {$zx0 < $x1 && $x0 < $zx1} {
        if {$zy1 <= $y0} { set low_y [expr {max($low_y, $zy1)}] }
        if {$zy0 >= $y1} { set high_y [expr {min($high_y, $zy0)}] }
      }
    }
    set width [expr {$x1 - $x0}]
    set span [expr {min($high_x - $low_x, $high_y - $low_y)}]
    set narrowest [expr {min($narrowest, $span)}]
    if {$span < $width} {
      fault channels [format "island %s (%.2f um wide) stands in a channel %.2f um wide" $island $width $span]
    }
  }
  note channels [format "narrowest clear span through an island %.2f um" $narrowest]
}

judge coverage {
  set centres {}
  dict for {island box} $island_boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $island]
  }
  set farthest 0.0
  set where ""
  set far 0
  set sites 0
  foreach row $row_boxes {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set near_centres {}
    foreach centre $centres {
      if {abs([lindex $centre 1] - $y) < 2 * $coverage_reach} {
        lappend near_centres $centre
      }
    }
    if {[llength $near_centres] == 0} {
      set near_centres $centres
    }
    for {set x $x0} {$x <= $x1 + 1e-6} {set x [expr {min($x + $coverage_step, $x1 + 1.0)}]} {
      set point_x [expr {min($x, $x1)}]
      set best 1e9
      set nearest ""
      foreach centre $near_centres {
        set distance [expr {hypot($point_x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $best} {
          set best $distance
          set nearest [lindex $centre 2]
        }
      }
      incr sites
      if {$best > $farthest} {
        set farthest $best
        set where [format "(%.2f %.2f)" $point_x $y]
        set farthest_island $nearest
      }
      if {$best > $coverage_reach} {
        incr far
      }
    }
  }
  set text [format "farthest row site %s is %.1f um from the centre of the nearest island, %s; %d of %d sites beyond %.0f um" \
    $where $farthest $farthest_island $far $sites $coverage_reach]
  if {$far > 0} {
    fault coverage $text
  } else {
    note coverage $text
  }
}

# Chains as the flow lists them
set chained {}
judge scan_chains {
  if {![file exists $chain_file]} {
    error "no chain list $chain_file"
  }
  set file [open $chain_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^  (\S+)$} $line -> flop]} {
      dict set chained $flop 1
    }
  }
  close $file
  if {[dict size $chained] == 0} {
    error "$chain_file lists no flop"
  }
  dict for {island cells} $islands {
    foreach cell $cells {
      lassign $cell kind inst
      if {$kind eq "flop" && [dict exists $chained [$inst getName]]} {
        fault scan_chains "[$inst getName] is listed on a chain"
      }
    }
  }
  note scan_chains "[dict size $chained] flops on the chains of $chain_file"
}

# Tied low: the net is driven by a tie-low cell
proc tied_low {iterm} {
  set driver [driver_of [$iterm getNet]]
  return [expr {$driver ne "" && [string match TIELO* [master_of $driver]]}]
}

judge combinational {
  dict for {island cells} $islands {
    foreach cell $cells {
      lassign $cell kind inst
      if {$kind eq "flop" || [dict exists $used [$inst getName]]} {
        continue
      }
      set name [$inst getName]
      if {![$inst isDoNotTouch]} {
        fault combinational "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          set driver [driver_of [$iterm getNet]]
          if {$driver eq "" || ![string match TIE* [master_of $driver]]} {
            fault combinational "$name/$pin is not tied"
          }
        } elseif {$kind ni {tielo tiehi}} {
          set net [$iterm getNet]
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            fault combinational "$name/$pin drives [$net getName]"
          }
        }
      }
    }
  }
}

# Clock pin traced to its port through buffers and inverters, never through a clock gate
proc clock_trace {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    set master [master_of $driver]
    if {[string match TIE* $master]} {
      return "tie net [$net getName]"
    }
    if {[string match ICG* $master]} {
      return "gated net [$net getName]"
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return "net [$net getName] driven by $master"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "no port"
}

judge flops {
  set flops 0
  dict for {island cells} $islands {
    foreach cell $cells {
      lassign $cell kind inst
      if {$kind ne "flop"} {
        continue
      }
      incr flops
      set name [$inst getName]
      if {[$inst isDoNotTouch]} {
        fault flops "$name is dont_touch, which stops the clock tree builder"
      }
      set source [clock_trace [$inst findITerm CLK]]
      if {$source ne "port clk"} {
        fault flops "$name is clocked from $source, not from the clock port through the tree"
      }
      # A used flop keeps its scan pins tied low; the used rule judges D and QN
      set pins {D SI SE}
      if {[dict exists $used $name]} {
        set pins {SI SE}
      }
      foreach pin $pins {
        if {![tied_low [$inst findITerm $pin]]} {
          fault flops "$name/$pin is not tied low"
        }
      }
      set output [[$inst findITerm QN] getNet]
      if {![dict exists $used $name] && $output ne "NULL" && [llength [$output getITerms]] > 1} {
        fault flops "$name/QN drives [$output getName]"
      }
    }
  }
  note flops "$flops spare flops"
}

# Used spares: each pin on the net that the ECO's edits gave it, each output driving a load,
# every other input still tied, and the islands' free flops counted
if {[dict size $used] > 0} {
  judge used {
    set by_island {}
    dict for {inst_name pins} $used {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        fault used "no instance $inst_name"
        continue
      }
      regexp {^spare_(.+)_([a-z]+\d+)$} $inst_name -> island cell
      dict lappend by_island $island $cell
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
        if {[dict exists $pins $pin]} {
          if {$net_name ne [dict get $pins $pin]} {
            fault used "$inst_name/$pin is on $net_name, not [dict get $pins $pin] as the edits give"
          } elseif {![$iterm isInputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            fault used "$inst_name/$pin drives nothing"
          }
        } elseif {[$iterm isInputSignal]} {
          set driver [driver_of $net]
          if {$driver eq "" || ![string match TIE* [master_of $driver]]} {
            fault used "$inst_name/$pin is neither joined by the edits nor tied"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          fault used "$inst_name/$pin drives $net_name, which the edits do not name"
        }
      }
    }
    set text {}
    dict for {island cells} $by_island {
      set free 0
      foreach cell [dict get $islands $island] {
        lassign $cell kind inst
        if {$kind eq "flop" && ![dict exists $used [$inst getName]]} {
          incr free
        }
      }
      lappend text "$island [llength $cells] ([join [lsort -dictionary $cells] { }]), $free free flops"
    }
    note used "[dict size $used] spares used: [join $text {; }]"
  }
}

judge ties {
  dict for {island cells} $islands {
    foreach cell $cells {
      lassign $cell kind inst
      if {$kind in {tielo tiehi} && ![$inst isDoNotTouch]} {
        fault ties "[$inst getName] is not dont_touch"
      }
    }
  }
}

# Revision field: eight kept ties, each beside an island with a tie of the other polarity
if {[info exists revision_ties]} {
  judge revision {
    set found 0
    set lines {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match $revision_ties $name]} {
        continue
      }
      incr found
      set master [[$inst getMaster] getName]
      set polarity [expr {[string match *g_high* $name] ? "TIEHI" : "TIELO"}]
      set other [expr {$polarity eq "TIEHI" ? "TIELO" : "TIEHI"}]
      if {![string match $polarity* $master]} {
        fault revision "$name is $master, not a $polarity"
      }
      if {![$inst isDoNotTouch]} {
        fault revision "$name is not dont_touch"
      }
      set output [$inst getFirstOutput]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            incr loads
          }
        }
      }
      if {$loads == 0 && [dict size $used] > 0} {
        # A bit that the ECO moved: a used spare tie of the other polarity drives read logic
        set moved ""
        dict for {inst_name pins} $used {
          set spare [$block findInst $inst_name]
          if {$spare eq "NULL" || ![string match $other* [[$spare getMaster] getName]]} {
            continue
          }
          set spare_net [[$spare getFirstOutput] getNet]
          foreach iterm [expr {$spare_net eq "NULL" ? {} : [$spare_net getITerms]}] {
            if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
              set moved "$inst_name"
            }
          }
        }
        if {$moved eq ""} {
          fault revision "$name drives no read logic, and no used spare $other does"
        } else {
          note revision "$name's bit moved to $moved"
        }
      } elseif {$loads == 0} {
        fault revision "$name drives no read logic"
      }
      set box [box_of $inst]
      set beside ""
      dict for {island island_box} $island_boxes {
        if {[distance $box $island_box] < 0.01} {
          foreach cell [dict get $islands $island] {
            if {[string match $other* [[[lindex $cell 1] getMaster] getName]]} {
              set beside $island
            }
          }
        }
      }
      if {$beside eq ""} {
        fault revision "$name at [show $box] is beside no island with a $other"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault revision "$name is [$inst getPlacementStatus], not fixed"
      }
      lappend lines "[expr {$net eq "NULL" ? "none" : [$net getName]}] from $name beside $beside"
    }
    if {$found != 8} {
      fault revision "$found revision ties, not 8"
    }
    note revision [join [lsort -dictionary $lines] "; "]
  }
}

# Report
set failed 0
foreach rule $rules {
  if {[dict exists $faults $rule]} {
    incr failed
    foreach text [dict get $faults $rule] {
      puts "FAIL $level $rule: $text"
    }
  } else {
    set text ""
    if {[dict exists $notes $rule]} {
      set text ": [join [dict get $notes $rule] {; }]"
    }
    puts "PASS $level $rule$text"
  }
}
if {$failed > 0} {
  puts "SPARES FAIL $level [file tail $database]: $failed of [llength $rules] rules failed"
  exit 1
}
puts "SPARES PASS $level [file tail $database]: [dict size $islands] islands, [llength $rules] rules"
