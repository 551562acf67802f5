# A loop-back pin moved under beam 0, ahead of beams 0 and 1 in the south edge's order
source [file join [file dirname [info script]] lib.tcl]

set pin [lindex [[$block findBTerm {lpbk_i[0]}] getBPins] 0]
set box [$pin getBBox]
foreach old [$pin getBoxes] {
  set layer [$old getTechLayer]
}
set width [expr {[$box xMax] - [$box xMin]}]
set x [expr {[um 25.0] + [um 0.012]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {lpbk_i[0]}]]
odb::dbBox_create $pin $layer $x [$box yMin] [expr {$x + $width}] [$box yMax]
$pin setPlacementStatus FIRM
finish
