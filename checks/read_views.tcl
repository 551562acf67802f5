# The top's hand-off LEF and one corner's Liberty, read back as chip integration reads them

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set corner $::env(VIEW_CORNER)
set wrapper_file $::env(WRAPPER)

# Technology, cells, and the top's own views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LEF)
read_liberty $::env(LIB)
set cell [get_lib_cells */fde_top]
if {[llength $cell] != 1} {
  error "the $corner Liberty has no cell fde_top"
}

# Clocks of each pin, as the model's checks and clock-to-output arcs give them
set pin_clocks {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set role] in {setup hold recovery removal "Reg Clk to Q"}} {
    dict set pin_clocks [[$arc_set to] name] [[$arc_set from] name] 1
  }
}

# Wrapper with one fde_top, each signal pin of the abstract brought out to a port of its name
set master [[ord::get_db] findMaster fde_top]
if {$master eq "NULL"} {
  error "the LEF has no macro fde_top"
}
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set base $name
  set index ""
  regexp {^(.+)\[([0-9]+)\]$} $name -> base index
  set direction [string tolower [$mterm getIoType]]
  dict set directions $base $direction
  dict lappend buses $base $index
}

set ports {}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[lindex $indices 0] ne ""} {
    set indices [lsort -integer $indices]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend ports $base
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set file [open $wrapper_file w]
puts $file "module fde_wrapper ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  fde_top u_top (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

read_verilog $wrapper_file
link_design fde_wrapper

# Both clocks at their functional periods (the sample clock's of the grade), and no external delay on any pin against the clocks
# that the model times it by. The clocks stay ideal, so the timer takes each edge at the
# model's registers and counts the clock tree arcs back to the pin, as the block's own budgets
# do. Propagated from the pin without a chip tree, every input would miss hold by the insertion
# (about 300 ps at the slow corner).
if {![info exists ::env(CLK_PERIOD)]} {
  error "no sample clock period given (CLK_PERIOD, ps)"
}
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# The two clocks are asynchronous at every grade. At 0.909 ns against 2.0 ns the timer found
# edges 1 ps apart for a pin that the model times by both, such as rst_n.
set_clock_groups -asynchronous -group clk -group hclk
dict for {name clocks} $pin_clocks {
  foreach clock [dict keys $clocks] {
    if {[dict get $directions [regsub {\[[0-9]+\]$} $name ""]] eq "input"} {
      set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    } else {
      set_output_delay 0 -clock $clock -add_delay [get_ports $name]
    }
  }
}

set paths [find_timing_paths -path_delay min_max -group_path_count 3]
if {[llength $paths] == 0} {
  error "no timing paths through fde_top at the $corner corner"
}
puts [format "read-back %s: %d paths, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner [llength $paths] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min_max -group_path_count 3 -digits 1
