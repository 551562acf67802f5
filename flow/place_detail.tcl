# Design repair, detailed placement, then timing and congestion as placed

source [file join [file dirname [info script]] common.tcl]

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
optimize_mirroring
detailed_placement
check_placement -verbose

check_supplies
write_stage

# Utilization as cells, taps and macros over the core
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set utilization_pct [expr {100.0 * $used / ([to_um [$core dx]] * [to_um [$core dy]])}]

# Share of SLVT cells, taps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# Setup at the slow corner, ideal clocks
estimate_parasitics -placement
set timing_report $report_dir/$stage.timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
check_setup -verbose > $report_dir/$stage.check_setup.rpt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]

# Congestion by a trial global route, which is not kept
global_route -verbose -allow_congestion -congestion_report_file $report_dir/$stage.congestion.rpt
estimate_parasitics -global_routing
set routed_worst [sta::worst_slack -max]

proc to_ns {value} {
  return [format %.3f [expr {[sta::time_ui_sta $value] * 1e9}]]
}
set summary [join [list \
  [format "utilization_pct %.1f" $utilization_pct] \
  "cells $cells" \
  [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]] \
  "worst_slack_ns [to_ns $worst]" \
  "wns_ns [to_ns [expr {min(0.0, $worst)}]]" \
  "tns_ns [to_ns $total]" \
  "worst_slack_global_route_ns [to_ns $routed_worst]"] \n]
set summary_file [open $report_dir/$stage.summary w]
puts $summary_file $summary
close $summary_file
puts "$stage: [join [split $summary \n] {, }]"
