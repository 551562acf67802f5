# An output stream pin moved to the east edge, among the adaptation side's pins
source [file join [file dirname [info script]] lib.tcl]

set bterm [$block findBTerm {bout_i[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
$pin setPlacementStatus FIRM
finish
