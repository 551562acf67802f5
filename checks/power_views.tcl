# Power of the routed top at TT with the partitions' power-bearing views, on the activity of
# the top's own workload run

# TT cells as the flow reads them, then the SRAMs and the partitions' power views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] 0]
  }
}
foreach sram {fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$sram.lib
}
foreach view $::env(POWER_VIEWS) {
  if {![file exists $view]} {
    error "power view $view is missing"
  }
  read_liberty $view
}

read_verilog $::env(NETLIST)
link_design fde_top
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Activity of every pin and input port that the workload run recorded. Clock pins keep the
# clocks' own activity, so each partition's clock pin toggles at the grade's period.
set activity_file [open $::env(ACTIVITY)]
set recorded [dict create]
foreach line [split [read $activity_file] \n] {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set recorded [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $activity_file
if {[dict size $recorded] == 0} {
  error "$::env(ACTIVITY) holds no activity"
}

set_cmd_units -time ns
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  incr pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $recorded $name]} {
    lassign [dict get $recorded $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [all_inputs -no_clocks] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[dict exists $recorded $name]} {
    lassign [dict get $recorded $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}

# Totals, and each partition instance alone
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
report_power -digits 6
report_power -format json -digits 9 > $out_dir/design.json
set partitions [get_cells -filter "ref_name =~ fde_*"]
report_power -instances $partitions -format json -digits 9 > $out_dir/partitions.json
set summary [open $out_dir/summary.txt w]
puts $summary "pins $pins"
puts $summary "annotated $annotated"
foreach instance $partitions {
  puts $summary "instance [get_full_name $instance] [get_property $instance ref_name]"
}
close $summary
puts "power-views: $annotated of $pins pins annotated"
