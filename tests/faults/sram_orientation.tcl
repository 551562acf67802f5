# The output memory mirrored in place, so that its pins face the core edge
source [file join [file dirname [info script]] lib.tcl]

set memory [find_inst u_out.*u_ram]
set box [$memory getBBox]
set x [$box xMin]
set y [$box yMin]
$memory setPlacementStatus PLACED
$memory setOrient [expr {[$memory getOrient] eq "R0" ? "MY" : "R0"}]
$memory setLocation $x $y
$memory setPlacementStatus FIRM
finish
