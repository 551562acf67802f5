# Hold cells of a final database by the stage that inserted them, for the run records: the
# timing repair's hold<N>, the route stage's cells in front of short ends, and the ECO stage's
# under its name before release 3.1.1 (eco_hold_*) and after (hold_eco*). The share counts every
# one of them against the cell area, as the final summary does, without fill, taps or macros.
# Usage: IN set to a final.odb, run by the layout tool (tools/README.rst).

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set classes {repair hold\[0-9\]* route hold_end* eco_before eco_hold* eco_after hold_eco*}
set area [dict create]
set count [dict create]
dict for {class pattern} $classes {
  dict set area $class 0.0
  dict set count $class 0
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $inst_area}]
  dict for {class pattern} $classes {
    if {[string match $pattern [$inst getName]]} {
      dict set area $class [expr {[dict get $area $class] + $inst_area}]
      dict incr count $class
      break
    }
  }
}
puts [format "HOLD SHARE %s cell_area_um2 %.1f" $::env(IN) $cell_area]
set all 0.0
dict for {class pattern} $classes {
  set all [expr {$all + [dict get $area $class]}]
  puts [format "HOLD SHARE %-10s %5d cells %7.2f um2 %5.2f%%" $class [dict get $count $class] \
    [dict get $area $class] [expr {100.0 * [dict get $area $class] / $cell_area}]]
}
puts [format "HOLD SHARE all        %7.2f um2 %5.2f%%" $all [expr {100.0 * $all / $cell_area}]]
