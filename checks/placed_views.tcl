# Abstract and timing model of a placed partition, on estimated wires, for the top's
# placement in CI (the hand-off views come from the routed partition)

source [file join [file dirname [info script]] .. flow common.tcl]

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $output
write_timing_model -library_name $level $output_stem.lib
