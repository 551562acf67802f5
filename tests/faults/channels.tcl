# The adaptation partition moved 5 um east, which widens the west column to 12.3 um
source [file join [file dirname [info script]] lib.tcl]

set adapt [find_inst u_adapt]
set box [$adapt getBBox]
$adapt setPlacementStatus PLACED
$adapt setLocation [expr {[$box xMin] + [um 5.0]}] [$box yMin]
$adapt setPlacementStatus LOCKED
finish
