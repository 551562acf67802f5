# Global route, repair on the routes, antenna repair where needed, detailed route

set stage_corners {slow fast}
set stage_modes {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

# Hold repair may use the kit's delay cells, which give the delay of several buffers in the
# area of one or two
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Global route, which must end without overflow
set_wire_rc -clock -layer M5
global_route -congestion_report_file $report_dir/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets count from the registers' mean arrival on the routes
read_constraints

# Setup and hold on the global routes; moved and new cells are routed again at the end
global_route -start_incremental
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 12 -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# The kit has no antenna rules, so this only holds the count at zero
set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]
if {$antennas > 0} {
  repair_antennas
}

detailed_route -output_drc $report_dir/$stage.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1

# Port budgets count from the mean arrival on extracted wires from here on, as at sign-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints

# The partitions' clocks once more, on the extracted tree: from the placement's estimate to
# the routes the top's flops moved about 10 ps later and the partitions' pins about 8 ps
# earlier. The new buffers' nets are timed without wires until they are routed.
if {[llength $blocks] > 0} {
  global_route -start_incremental
  balance_partition_clocks none BUFx12f_ASAP7_75t_L
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/$stage.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_constraints
}

# Setup and hold once more on extracted wires, each round routed again. The port registers'
# hold buffers can leave setup a ps or two short, since their sizes come in coarse steps.
repair_routed_timing -setup_margin 10 -hold_margin 5 -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $report_dir/$stage.drc.rpt]

# Last repairs on the full extraction, since the rounds above price most nets roughly and
# port paths are closed to a few ps. Setup first. Hold repair can leave an end or two that it
# does not mend (RSZ-0064), mostly port registers clocked after the mean: each such end gets a
# delay cell or a buffer in front of its pin, whichever its setup slack allows.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
global_route -start_incremental
repair_timing -setup -setup_margin 10
set short_ends [short_hold_ends 0 40 20]
insert_hold_cells $short_ends end
detailed_placement
global_route -end_incremental
puts "$stage: cells in front of ends short of hold: $short_ends"

# Routed again in any case, which also restores what extraction took from the router
detailed_route -output_drc $report_dir/$stage.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
check_supplies
write_stage

# Timing on extracted wires, after the database is written, since extraction drops the
# router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
stage_summary [report_clock_tree $report_dir/$stage.clock.rpt]
