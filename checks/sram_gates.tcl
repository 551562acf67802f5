# SRAM clock gates on one level's database from the clock tree on: every SRAM clock pin is
# driven by its own clock gate, placed beside the macro, clocked from the tree, with the scan
# enable on its test pin

set level $::env(LEVEL)
set database $::env(IN)
set max_distance 10.0
if {[info exists ::env(MAX_DISTANCE_UM)]} {
  set max_distance $::env(MAX_DISTANCE_UM)
}
set srams {fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64}
set expected [dict get {fde_beam 13 fde_adapt 14 fde_top 2} $level]

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The net of the scan_en port, followed through buffers and inverters that pass it on, with
# the net's polarity: the nets returned carry scan_en itself, through an even number of
# inverters. Hold repair of the shift mode may put the kit's delay cells (HB) on the enable,
# and repair may buffer it with pairs of inverters, which pass it on too.
proc scan_enable_nets {} {
  set bterm [$::block findBTerm scan_en]
  if {$bterm eq "NULL"} {
    error "no scan_en port"
  }
  set start [$bterm getNet]
  set seen [dict create $start 0]
  set pending [list $start]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set inverted [dict get $seen $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next_inverted $inverted
      } elseif {[regexp {^(CK)?INV} $master]} {
        set next_inverted [expr {!$inverted}]
      } else {
        continue
      }
      set next [[$inst getFirstOutput] getNet]
      if {$next ne "NULL" && ![dict exists $seen $next]} {
        dict set seen $next $next_inverted
        lappend pending $next
      }
    }
  }
  return [dict keys [dict filter $seen value 0]]
}

set scan_nets [scan_enable_nets]
set count 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} {
    continue
  }
  incr count
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    fault "$name: clock pin unconnected"
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    fault "$name: clock net [$net getName] has no driver"
    continue
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {![string match ICG* $master]} {
    fault "$name: clock pin driven by $master [$gate getName], not by a clock gate"
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
  }] ""]
  if {[llength $loads] != 1} {
    fault "$name: gate [$gate getName] drives [llength $loads] pins, not the macro alone"
  }
  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
    fault "$name: gate [$gate getName] not clocked from the tree"
  }
  set test_net [[$gate findITerm SE] getNet]
  if {$test_net eq "NULL" || $test_net ni $scan_nets} {
    fault "$name: gate [$gate getName] test pin not on scan_en"
  }
  lassign [centre [$pin getBBox]] pin_x pin_y
  lassign [centre [$gate getBBox]] gate_x gate_y
  set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $max_distance} {
    fault [format "%s: gate %s %.1f um from the clock pin, more than %.1f" $name [$gate getName] \
      $distance $max_distance]
  }
}
if {$count != $expected} {
  fault "$count SRAMs found, $expected expected"
}

foreach text $faults {
  puts "FAIL $level sram_gates: $text"
}
if {[llength $faults] > 0} {
  puts "SRAM GATES FAIL $level: [llength $faults] faults"
  exit 1
}
puts [format "SRAM GATES PASS %s: %d SRAMs, each clocked through its own gate, at most %.1f um from its pin" \
  $level $count $farthest]
