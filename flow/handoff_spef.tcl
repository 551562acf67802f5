# Parasitics of a routed level at one corner, extracted as the final stage does

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# The platform holds one rule set for ASAP7 (a single density model), so every corner is
# extracted with it and the three files carry the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output
