# Fill, the router's check, the final database, netlist and parasitics, and the last reports

set stage_corners {slow fast}
set stage_modes {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

# Every gap in the rows gets a filler of its neighbours' threshold voltage. Decap cells stay
# out, since placed after routing they can come too close to the wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
check_supplies

# The router's rules and a trace of the metal, both of which must find nothing
detailed_route -check_only -output_drc $report_dir/$stage.drc.rpt
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]

write_stage
write_verilog $output_stem.v
write_spare_list $report_dir/spare_islands.txt

# Extracted parasitics, read back for the last timing; one rule set serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_stem.spef
read_spef $output_stem.spef
read_constraints
stage_summary [report_clock_tree $report_dir/$stage.clock.rpt]

set file [open $report_dir/$stage.drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "$stage: $markers router markers, $wiring_faults wiring faults, $antennas antenna violations"
if {$markers > 0 || $wiring_faults > 0 || $antennas > 0} {
  error "the final layout has router markers, wiring faults or antenna violations"
}
