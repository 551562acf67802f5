# Timing model of the routed top at one corner, in functional mode

# The model is timed without the driving cells of the SDC, which would otherwise count into
# every arc of the model on top of the chip's own drivers
set sdc_file [open $::env(SDC)]
set constraints [read $sdc_file]
close $sdc_file
set ::env(SDC) [file rootname $::env(OUT)].sdc
set sdc_file [open $::env(SDC) w]
puts $sdc_file [join [lsearch -all -inline -not [split $constraints \n] {set_driving_cell *}] \n]
close $sdc_file

set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_spef $::env(SPEF)
read_constraints
write_timing_model -library_name $level $output
