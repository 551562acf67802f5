# Views of a laid-out partition for the top: abstract and slow-corner timing model

source [file join [file dirname [info script]] common.tcl]

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $output
write_timing_model -library_name $level $output_stem.lib
