# Beam 0's last output pin moved south past the beam's edge, still ahead of beam 1's pins in the
# west edge's order
source [file join [file dirname [info script]] lib.tcl]

set bterm [$block findBTerm {bout0_q[15]}]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
set beam [[find_inst u_beam0] getBBox]
set height [expr {[$box yMax] - [$box yMin]}]
set y [expr {[$beam yMin] - [um 1.2]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [$box xMin] $y [$box xMax] [expr {$y + $height}]
$pin setPlacementStatus FIRM
finish
