# The input stream's valid pin moved half an M4 track north, off the tracks
source [file join [file dirname [info script]] lib.tcl]

set bterm [$block findBTerm bin_valid]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [$box xMin] [expr {[$box yMin] + [um 0.024]}] [$box xMax] [expr {[$box yMax] + [um 0.024]}]
$pin setPlacementStatus FIRM
finish
