# The placed beam filled past its outline: 1,600 decap cells in the engine area
source [file join [file dirname [info script]] lib.tcl]

set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
for {set index 0} {$index < 1600} {incr index} {
  set inst [odb::dbInst_create $block $decap "extra_decap_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
finish
