# Abstract and timing model of a placed partition, on estimated wires, for the top's
# placement in CI (the hand-off views come from the routed partition)

source [file join [file dirname [info script]] .. flow common.tcl]

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $output
# Supply pins at the feed sites, as the routed partition's abstract draws them
set feeds [file join [file dirname $flow_dir] signoff $level.feeds.toml]
if {[catch {exec python3 [file join $flow_dir abstract_supply.py] $output $feeds $feed_strap_width} message]} {
  puts "Error: abstract supply pins: $message"
  exit 1
}
write_timing_model -library_name $level $output_stem.lib
