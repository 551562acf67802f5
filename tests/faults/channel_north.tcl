# The adaptation partition moved south until the plain channel north of it, under beam 1, is
# 1 um deeper than the limit
source [file join [file dirname [info script]] lib.tcl]

set adapt [find_inst u_adapt]
set beam [find_inst u_beam1]
set box [$adapt getBBox]
set depth [expr {[[$beam getBBox] yMin] - [$box yMax]}]
$adapt setPlacementStatus PLACED
$adapt setLocation [$box xMin] [expr {[$box yMin] - ([um 13.0] - $depth)}]
$adapt setPlacementStatus LOCKED
finish
