# Global placement: a first pass to stitch the scan chains by, then the timing-driven pass and
# the spare islands

source [file join [file dirname [info script]] common.tcl]

global_placement -density $place_density

source $flow_dir/scan_stitch.tcl

global_placement -timing_driven -density $place_density

source $flow_dir/spares.tcl

check_supplies
check_constraints
write_stage
