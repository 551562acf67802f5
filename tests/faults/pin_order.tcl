# A loop-back pin moved beside beam 0, ahead of beams 0 and 1 in the west edge's order
source [file join [file dirname [info script]] lib.tcl]

set bterm [$block findBTerm {lpbk_i[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
set beam [[find_inst u_beam0] getBBox]
set height [expr {[$box yMax] - [$box yMin]}]
set y [expr {[$beam yMax] - [um 2.0] + [um 0.012]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [$box xMin] $y [$box xMax] [expr {$y + $height}]
$pin setPlacementStatus FIRM
finish
