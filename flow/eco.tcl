# ECO on the routed database: hold ends left within the margin after the last extraction

set stage_corners {slow fast}
set stage_modes {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_wire_rc -clock -layer M5

# The router's extraction and sign-off's read the same rules but not the same SPEF, and
# the port registers close hold to a few ps: sign-off found 1.2 ps short at FF where the
# route stage saw 0.4 ps to spare. Every end under this margin gets a cell in front of it.
# A level's settings may set a wider one.
set hold_margin 3.0
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}
set setup_floor 40.0

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints

proc worst_hold {} {
  set worst 1e9
  foreach scene [get_scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  return $worst
}
set hold_before [worst_hold]

# Ends short of the margin, each once, with the cell its setup slack allows
set short_ends [short_hold_ends $hold_margin $setup_floor 100]

# Unchanged cells stay where they are; only the new ones are legalized
set old_cells [[ord::get_db_block] getInsts]
foreach inst $old_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set index [llength [insert_hold_cells $short_ends eco]]
detailed_placement
foreach inst $old_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/$stage.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
check_supplies
write_stage

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
set hold_after [worst_hold]
set log [open $report_dir/$stage.eco.rpt w]
puts $log [format "cells_added %d" $index]
puts $log [format "hold_worst_before_ps %.1f" $hold_before]
puts $log [format "hold_worst_after_ps %.1f" $hold_after]
dict for {pin cell} $short_ends {
  puts $log "  $cell before $pin"
}
close $log
puts "$stage: $index cells added; worst hold $hold_before ps before, $hold_after ps after"
stage_summary [report_clock_tree $report_dir/$stage.clock.rpt]
