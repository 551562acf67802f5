# Constraints of a routed level in the mode of SIGNOFF_MODE, written as the timer reads them

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_spef $::env(SPEF)
read_constraints
write_sdc $output
