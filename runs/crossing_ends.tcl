# Registers that take data from the other clock, listed by the timer on the top's final database
# in mode shift, where both clocks run at 10 ns: the ends of setup paths from hclk to clk and
# from clk to hclk. Paths that start at the scan_en port, through its input delays on both
# clocks, are counted apart. For the integration notes (Scan) and the run records.
# Usage, with the top's final database: SIGNOFF_MODE=shift LEVEL=fde_top IN=.../final.odb
#   OUT=<scratch>/final.odb SDC=.../fde_top.sdc BLOCK_VIEWS=.../views, run by the layout tool
#   (tools/README.rst).

set clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "shift"} {
  error "SIGNOFF_MODE must be shift"
}
read_spef [file rootname $input].spef
read_constraints

foreach {from to} {hclk clk clk hclk} {
  set data {}
  set enables 0
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
      incr enables
    } else {
      lappend data $end
    }
  }
  set data [lsort -unique $data]
  puts "CROSSING $from to $to: [llength $data] data ends, $enables ends from scan_en"
  foreach end $data {
    puts "CROSSING   $end"
  }
}
