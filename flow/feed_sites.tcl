# Feed points of each partition's drop analysis, where the routed top's supply straps land on
# the partition's supply pins, written as OUT_DIR/MASTER.feeds.toml

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set output_dir $::env(OUT_DIR)
set blocks {}
source $flow_dir/$level.tcl
if {[llength $blocks] == 0} {
  puts "FAIL feed sites: level $level holds no partitions"
  exit 1
}

read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc rect {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# Supply pin shapes of a master on its highest supply layer, by port: {LAYER {BOX ...}}
proc supply_pins {master} {
  set top 0
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
        lappend shapes [list [$mterm getName] [$layer getRoutingLevel] [rect $box]]
      }
    }
  }
  if {$top == 0} {
    error "[$master getName] has no supply pins"
  }
  set pins {}
  foreach shape $shapes {
    lassign $shape port layer_level box
    if {$layer_level == $top} {
      dict lappend pins $port $box
    }
  }
  return [list [[$::tech findRoutingLayer $top] getName] $pins]
}

# Vias of a net's special wiring from one routing layer to the next, each by the box of its
# cuts (a cut drawn alone counts as a via), and the net's straps on the upper layer
proc net_crossings {net lower} {
  set upper [expr {$lower + 1}]
  set cuts {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $upper} {
          lappend straps [rect $sbox]
        } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
            && [[$layer getLowerLayer] getRoutingLevel] == $lower} {
          lappend cuts [rect $sbox]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getRoutingLevel] != $lower || [[$via getTopLayer] getRoutingLevel] != $upper} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set box {}
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] ne "CUT"} {
          continue
        }
        lassign [rect $shape] x0 y0 x1 y1
        if {$box eq ""} {
          set box [list $x0 $y0 $x1 $y1]
        } else {
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
      }
      if {$box eq ""} {
        error "via [$via getName] of [$net getName] has no cuts"
      }
      lassign $box x0 y0 x1 y1
      lappend cuts [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return [list $cuts $straps]
}

proc centre {box axis} {
  lassign $box x0 y0 x1 y1
  return [expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
}

proc containing {box shapes} {
  foreach shape $shapes {
    if {[inside $box $shape]} {
      return $shape
    }
  }
  return ""
}

# Sites of one instance by port: the strap's x centre and the pin's y centre of each crossing
# that holds a via, in the master's own coordinates
proc instance_sites {inst pin_level pins} {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getOrient] ne "R0"} {
    error "$name is turned [$inst getOrient]; feed points are taken from R0 instances only"
  }
  lassign [$inst getLocation] origin_x origin_y
  set inst_box [rect [$inst getBBox]]
  set sites {}
  foreach port [lsort [dict keys $pins]] {
    set boxes [dict get $pins $port]
    set iterm [$inst findITerm $port]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      set net [$::block findNet $port]
    }
    if {$net eq "NULL"} {
      error "$name/$port is on no net of the top"
    }
    set placed [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]
    }]
    set key [list [$net getName] $pin_level]
    if {![dict exists $::crossings $key]} {
      dict set ::crossings $key [net_crossings $net $pin_level]
    }
    lassign [dict get $::crossings $key] cuts straps
    set found {}
    set count 0
    foreach cut $cuts {
      if {![inside $cut $inst_box]} {
        continue
      }
      set pin [containing $cut $placed]
      if {$pin eq ""} {
        error [format "a via of %s at (%.3f %.3f) inside %s meets no %s pin" [$net getName] \
          [expr {[centre $cut x] / double($::dbu)}] [expr {[centre $cut y] / double($::dbu)}] $name $port]
      }
      set strap [containing $cut $straps]
      if {$strap eq ""} {
        error [format "a via of %s at (%.3f %.3f) inside %s lies on no strap of the layer above" [$net getName] \
          [expr {[centre $cut x] / double($::dbu)}] [expr {[centre $cut y] / double($::dbu)}] $name]
      }
      incr count
      dict set found [list [expr {[centre $strap x] - $origin_x}] [expr {[centre $pin y] - $origin_y}]] 1
    }
    if {[dict size $found] == 0} {
      error "no strap of [$net getName] lands on the $port pins of $name"
    }
    dict set sites $port [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $found]]]
    puts [format "%s %s: %d sites from %d vias" $name $port [dict size $found] $count]
  }
  return $sites
}

proc to_um {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

set crossings {}
set results {}
set failed 0
foreach master_name $blocks {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "FAIL feed sites: no master $master_name in $::env(IN)"
    exit 1
  }
  if {[catch {supply_pins $master} pins]} {
    puts "FAIL feed sites: $pins"
    exit 1
  }
  lassign $pins pin_layer pins
  set pin_level [[$tech findLayer $pin_layer] getRoutingLevel]

  # Every instance of the master must give the same sites
  set reference ""
  set first ""
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    if {[catch {instance_sites $inst $pin_level $pins} sites]} {
      puts "FAIL feed sites: $sites"
      exit 1
    }
    set name [string map {\\ {}} [$inst getName]]
    if {$first eq ""} {
      set first $name
      set reference $sites
      continue
    }
    dict for {port list} $reference {
      set other [dict get $sites $port]
      if {$other eq $list} {
        continue
      }
      set apart {}
      foreach site [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique [concat $other $list]]]] {
        if {($site in $other) != ($site in $list)} {
          lappend apart [format "(%s %s)" [to_um [lindex $site 0]] [to_um [lindex $site 1]]]
        }
      }
      puts [format "FAIL feed sites: %s %s has %d sites and %s %d, %d of them apart, first %s" \
        $name $port [llength $other] $first [llength $list] [llength $apart] [lindex $apart 0]]
      incr failed
    }
  }
  if {$first eq ""} {
    puts "FAIL feed sites: no instance of $master_name in the top"
    exit 1
  }
  lappend results $master_name $pin_layer $reference
}
if {$failed > 0} {
  exit 1
}

# One file for each master
foreach {master_name pin_layer sites} $results {
  set file_name [file join $output_dir $master_name.feeds.toml]
  set file [open $file_name w]
  puts $file "# Generated by flow/feed_sites.tcl from the routed top; regenerate it, never edit it"
  puts $file "\[power\]"
  dict for {port list} $sites {
    puts $file "sources.$port = \["
    foreach site $list {
      lassign $site x y
      puts $file [format "  \[\"%s\", %s, %s\]," $pin_layer [to_um $x] [to_um $y]]
    }
    puts $file "\]"
  }
  close $file
  puts "$master_name: [join [lmap {port list} $sites {format "%s %d" $port [llength $list]}] {, }] sites, written to $file_name"
}
