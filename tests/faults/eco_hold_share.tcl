# A level whose hold share is over the limit only through cells that the ECO stage inserts. On
# the level's final database (IN), the ECO stage's own procedures put a cell in front of every
# hold end, as an ECO margin wide enough to take them all would, round after round, until
# those cells alone exceed SHARE_PCT of the cell area; then the summary of the final stage is
# written for the copy (OUT names it as a final stage's output). The database itself is not
# written. The level-limits check must fail on that summary (tests/faults/level_limits.sh).

set stage_corners {slow fast}
set stage_modes {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow common.tcl]
source $flow_dir/clock_report.tcl

set share_limit $::env(SHARE_PCT)
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
read_spef [file rootname $input].spef
read_constraints

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

proc core_cells {} {
  lmap inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set inst
  }
}

# Every hold end of the level, each with the cell that the ECO stage would choose, from a
# margin above any slack and no setup floor
set ends [short_hold_ends 1e6 -1e9 100000]
if {[dict size $ends] == 0} {
  error "no hold end found, so the fault cannot be built"
}

set eco_cells {}
set rounds 0
while {1} {
  set share [expr {100.0 * [area_of $eco_cells] / [area_of [core_cells]]}]
  if {$share > $share_limit} {
    break
  }
  if {$rounds == 10} {
    error "ten rounds of ECO cells make only $share% of the cell area"
  }
  lappend eco_cells {*}[insert_hold_cells $ends eco]
  incr rounds
}
puts [format "ECO FAULT %d cells in %d rounds in front of %d ends: %.2f%% of the cell area" \
  [llength $eco_cells] $rounds [dict size $ends] $share]
stage_summary [report_clock_tree $report_dir/$stage.clock.rpt]
