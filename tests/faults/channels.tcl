# The beams' column moved west until the east channel beside it is 1 um wider than the plain
# limit, and so wider than the limit that the settings size it to
source [file join [file dirname [info script]] lib.tcl]

set die [$block getDieArea]
set beams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fde_beam"} {
    lappend beams $inst
  }
}
set channel [expr {[$die xMax] - [[[lindex $beams 0] getBBox] xMax]}]
set shift [expr {max([um 1.0], [um 13.0] - $channel)}]
foreach beam $beams {
  set box [$beam getBBox]
  if {[$box xMin] - $shift < [$die xMin]} {
    error "the west strip is too narrow to move [$beam getName] [expr {double($shift) / $dbu}] um west"
  }
  $beam setPlacementStatus PLACED
  $beam setLocation [expr {[$box xMin] - $shift}] [$box yMin]
  $beam setPlacementStatus LOCKED
}
finish
