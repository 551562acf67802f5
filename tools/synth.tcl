# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL OUT_DIR
lassign $argv level out

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {LVT RVT}
if {[info exists ::env(SYNTH_VT)]} {
  set vts $::env(SYNTH_VT)
}

# Slow corner cells, one Vt after the other; the first file sets ps and fF
foreach vt $vts {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}

# SRAMs last, since their views are in ns and pF
foreach ram {fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$ram.lib
}

# Partition views at the top, once the partitions have been laid out
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

# The platform's weak cells and the scan cells stay out. DFFHQx4 has no scan
# twin, and every flop must be DFFHQN so that the scan swap after the
# floorplan finds an SDFH for it. Clock gates come only from fde_clock_gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

set_thread_count 8

# Port budgets count from the mean clock arrival at the registers, so the
# estimated tree must not move them. The estimate otherwise leaves out the
# constraints' 5% derate and builds every path to the full period, which
# left the multipliers 65 ps short before placement: derate it and aim a
# little inside the period. At 90% the complex multipliers' adder trees were
# built from XOR and majority cells in place of full adders, which put both
# partitions over their utilization target; at 96% the multipliers still
# keep about 30 ps at placement.
set_layout_estimate -figures {latency 0 derate 0.05 aim 0.96}

# Registers pair by name with the RTL for the sign-off rtl check, and keep
# their polarity for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Packages first, fde_pkg ahead of those that import it. RTL_DIR names another copy of the
# sources, such as one with a functional change applied.
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
set rtl [lsort [glob $rtl_dir/*.sv]]
set packages [lsearch -all -inline $rtl *_pkg.sv]
set packages [concat $rtl_dir/fde_pkg.sv [lsearch -all -inline -not $packages $rtl_dir/fde_pkg.sv]]
set rtl [concat $packages [lsearch -all -inline -not $rtl *_pkg.sv]]

# The partitions are black boxes at the top
if {$level eq "fde_top"} {
  read_rtl -top $level -blackbox fde_beam -blackbox fde_adapt $rtl
} else {
  read_rtl -top $level $rtl
}

# Functional mode, with the speed grade's figures ahead of the level's constraints
if {![info exists ::env(SDC_FILE)] || $::env(SDC_FILE) eq ""} {
  error "no constraints given (SDC_FILE)"
}
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -stages $out/stages

write_netlist $out/$level.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_memories > $out/memories.txt
