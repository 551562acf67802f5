# The input stream's valid pin drawn on M6 in its place on the west edge
source [file join [file dirname [info script]] lib.tcl]

set bterm [$block findBTerm bin_valid]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M6] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
$pin setPlacementStatus FIRM
finish
