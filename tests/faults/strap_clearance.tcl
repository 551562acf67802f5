# The adaptation partition moved five sites east, which brings its west edge within 0.54 um of
# a VDD strap on M7
source [file join [file dirname [info script]] lib.tcl]

set adapt [find_inst u_adapt]
set box [$adapt getBBox]
$adapt setPlacementStatus PLACED
$adapt setLocation [expr {[$box xMin] + [um 0.27]}] [$box yMin]
$adapt setPlacementStatus LOCKED
finish
