# Metal-only ECO on the filled, routed final database: the connections in EDITS are made, the
# touched nets are routed again, and the same views as the final stage are written. No cell is
# placed, moved, resized or filled, so the base layers stay as they were.

set stage_corners {slow fast}
set stage_modes {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

set_wire_rc -clock -layer M5
set rules $platform_dir/rcx_patterns.rules

proc worst_slacks {} {
  set figures {}
  foreach scene [get_scenes] {
    set object [sta::find_scene [get_name $scene]]
    dict set figures [get_name $scene] [list \
      [format %.1f [expr {[sta::worst_slack_scene $object max] * 1e12}]] \
      [format %.1f [expr {[sta::worst_slack_scene $object min] * 1e12}]]]
  }
  return $figures
}

# Timing of the start, on its own extraction
extract_parasitics -ext_model_file $rules -for_timing
read_constraints
set slack_before [worst_slacks]

# The edits: EDITS sets eco_connections, a list of {instance pin net}. Each pin leaves its net
# and joins the named one, which is created when no net has that name. The file may find its
# instances and nets by query, so it runs on the timed start.
set eco_connections {}
source $::env(EDITS)
if {[llength $eco_connections] == 0} {
  error "$::env(EDITS) makes no connection"
}

# Instances and nets that the edits touch, checked before anything changes
set rewired {}
set touched_nets {}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  if {[$inst findITerm $pin_name] eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  if {$inst_name ni $rewired} {
    lappend rewired $inst_name
  }
  set old_net [[$inst findITerm $pin_name] getNet]
  if {$old_net ne "NULL" && [$old_net getName] ni $touched_nets} {
    lappend touched_nets [$old_net getName]
  }
  if {$net_name ni $touched_nets} {
    lappend touched_nets $net_name
  }
}

# The database refuses to rewire a kept instance or a pin of a kept net (a spare island's
# tie-low net), so the flag is lifted from exactly the instances and nets that change and put
# back once they are connected
set kept {}
foreach inst_name $rewired {
  set inst [$block findInst $inst_name]
  if {[$inst isDoNotTouch]} {
    lappend kept $inst_name
    $inst setDoNotTouch 0
  }
}
set kept_nets {}
foreach net_name $touched_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    lappend kept_nets $net_name
    $net setDoNotTouch 0
  }
}

global_route -start_incremental
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "eco: $inst_name/$pin_name to $net_name"
}
foreach inst_name $kept {
  [$block findInst $inst_name] setDoNotTouch 1
}
foreach net_name $kept_nets {
  [$block findNet $net_name] setDoNotTouch 1
}

# Kept nets that lost their last load keep their driver; their wires go with the rest
foreach net_name $touched_nets {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $report_dir/$stage.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1

# The router's check, a trace of the metal and the antennas, as at the final stage
detailed_route -check_only -output_drc $report_dir/$stage.drc.rpt
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]
check_supplies

write_stage
write_verilog $output_stem.v
extract_parasitics -ext_model_file $rules
write_spef $output_stem.spef
read_spef $output_stem.spef
read_constraints
set slack_after [worst_slacks]
stage_summary [report_clock_tree $report_dir/$stage.clock.rpt]

set file [open $report_dir/$stage.drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file

set report [open $report_dir/$stage.eco.rpt w]
puts $report "instances_rewired [llength $rewired]: [join $rewired { }]"
puts $report "dont_touch_lifted_and_restored [llength $kept]: [join $kept { }]"
puts $report "dont_touch_nets_lifted_and_restored [llength $kept_nets]: [join $kept_nets { }]"
puts $report "nets_routed_again [llength $touched_nets]: [join $touched_nets { }]"
foreach connection $eco_connections {
  puts $report "  connect [join $connection { }]"
}
foreach scene [dict keys $slack_before] {
  lassign [dict get $slack_before $scene] setup_before hold_before
  lassign [dict get $slack_after $scene] setup_after hold_after
  puts $report "$scene setup_ps $setup_before -> $setup_after hold_ps $hold_before -> $hold_after"
}
puts $report "router_markers $markers"
puts $report "wiring_faults $wiring_faults"
puts $report "antenna_violations $antennas"
puts $report "runtime_s [expr {[clock seconds] - $stage_start}]"
close $report
puts "$stage: [llength $rewired] instances rewired, [llength $touched_nets] nets routed again, $markers router markers"
if {$markers > 0 || $wiring_faults > 0 || $antennas > 0} {
  error "the ECO layout has router markers, wiring faults or antenna violations"
}
