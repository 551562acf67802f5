# A cell placed inside the keep-out in front of the output memory's pins, which face east
source [file join [file dirname [info script]] lib.tcl]

set memory [find_inst u_out.*u_ram]
set box [$memory getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set cell $inst
    break
  }
}
$cell setLocation [expr {[$box xMax] + [um 0.5]}] [expr {([$box yMin] + [$box yMax]) / 2}]
finish
