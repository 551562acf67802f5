# The beam as placed with its spare islands taken out, so that the check counts the planned
# islands on top of the placed cells, which the spare budget at the floorplan does not allow
source [file join [file dirname [info script]] lib.tcl]

foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
finish
