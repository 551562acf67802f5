# The adaptation partition moved one row north, off the 2.16 um grid
source [file join [file dirname [info script]] lib.tcl]

set adapt [find_inst u_adapt]
set box [$adapt getBBox]
$adapt setPlacementStatus PLACED
$adapt setLocation [$box xMin] [expr {[$box yMin] + [um 0.27]}]
$adapt setPlacementStatus LOCKED
finish
