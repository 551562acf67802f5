# An output stream pin moved to the north edge
source [file join [file dirname [info script]] lib.tcl]

set pin [lindex [[$block findBTerm {bout_i[0]}] getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
set height [expr {[$box yMax] - [$box yMin]}]
foreach old [$pin getBoxes] {
  set layer [$old getTechLayer]
}
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {bout_i[0]}]]
odb::dbBox_create $pin $layer [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]
$pin setPlacementStatus FIRM
finish
