# Clocks in flat timing, mode func, at every loaded corner. The sample clock: the arrival at
# each partition clock port and SRAM clock pin, and the skew and insertion over every flop and
# SRAM clock pin of both levels. The fabric clock: skew and insertion over its flops. Arrivals
# are midway between early and late, from the edge at the clock's port, as the flow's own
# clock report takes them.

source [file join $repo_dir flow clock_report.tcl]

# Level of a sink: its partition instance, or the top
proc sink_level {name} {
  set first [lindex [split $name /] 0]
  if {[dict exists $::instances $first]} {
    return $first
  }
  return top
}

proc report_flat_clock {file_name} {
  set_mode func
  set scenes [lmap corner $::corners {string cat func_ $corner}]

  # Flops and SRAMs on the rising edge; clock gates are no sinks
  set sinks {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set kind [expr {[get_property $cell is_memory] ? "sram" : "flop"}]
    lappend sinks $pin [sink_level [get_full_name $pin]] $kind
  }
  if {[llength $sinks] == 0} {
    fail "the sample clock reaches no register"
  }

  # Each partition's clock port: the top's driver and the first cell inside
  set ports {}
  set port_loads {}
  dict for {instance master} $::instances {
    set outside [get_nets -of_objects [get_pins $instance/clk]]
    set driver [get_pins -of_objects $outside -filter "direction == output"]
    set load [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $load] != 1} {
      fail "$instance/clk has [llength $driver] drivers and [llength $load] loads"
    }
    lappend ports $instance $driver $load
    dict set port_loads $instance [get_full_name $load]
  }

  set arrival {}
  foreach scene $scenes {
    foreach {pin level kind} $sinks {
      set found [clock_arrival $pin $scene]
      if {$found eq ""} {
        fail "no arrival of clk at [get_full_name $pin] in $scene"
      }
      dict set arrival $scene [get_full_name $pin] [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
    }
    foreach {instance driver load} $ports {
      foreach pin [list $driver $load] {
        set found [clock_arrival $pin $scene]
        if {$found eq ""} {
          fail "no arrival of clk at [get_full_name $pin] in $scene"
        }
        dict set arrival $scene [get_full_name $pin] [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
      }
    }
  }

  set out [open $file_name w]
  puts $out "Sample clock arrival in flat timing, mode func, ps from the edge at the clk port"
  puts $out "(mean of early and late, extracted parasitics of both levels)"

  set header [join [lmap scene $scenes {format %8s [dict get {slow SS typical TT fast FF} [string range $scene 5 end]]}] ""]
  puts $out "\nPartition clock ports: the top's driver and the first clock cell inside"
  puts $out [format "%-12s %-34s %-30s %s  %s" port "top driver" "first cell inside" $header $header]
  foreach {instance driver load} $ports {
    set driver_name [get_full_name $driver]
    set load_name [get_full_name $load]
    set times {}
    foreach pin [list $driver_name $load_name] {
      foreach scene $scenes {
        append times [format %8.1f [dict get $arrival $scene $pin]]
      }
      append times "  "
    }
    puts $out [format "%-12s %-34s %-30s %s" $instance/clk $driver_name $load_name $times]
    foreach scene $scenes {
      figure clock_port_${instance}_ps_[string range $scene 5 end] [dict get $arrival $scene $load_name]
    }
  }

  puts $out "\nSRAM clock pins"
  puts $out [format "%-60s %s" pin $header]
  foreach {pin level kind} $sinks {
    if {$kind ne "sram"} {
      continue
    }
    set name [get_full_name $pin]
    puts $out [format "%-60s %s" $name [join [lmap scene $scenes {format %8.1f [dict get $arrival $scene $name]}] ""]]
  }

  # Spread by level and kind, then over all sinks
  foreach scene $scenes {
    set corner [string range $scene 5 end]
    set groups {}
    set all {}
    foreach {pin level kind} $sinks {
      set name [get_full_name $pin]
      set at [dict get $arrival $scene $name]
      dict lappend groups "$level [expr {$kind eq "sram" ? "SRAMs" : "flops"}]" $at
      lappend all [list $at $name]
    }
    puts $out "\nSinks at [dict get {slow SS typical TT fast FF} $corner]"
    puts $out [format "%-16s %6s %8s %8s %8s %10s" group count min mean max "mean - port"]
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set inside ""
      set level [lindex $group 0]
      if {[dict exists $port_loads $level]} {
        set inside [format %10.1f [expr {$mean - [dict get $arrival $scene [dict get $port_loads $level]]}]]
      }
      puts $out [format "%-16s %6d %8.1f %8.1f %8.1f %s" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $inside]
    }
    set all [lsort -real -index 0 $all]
    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts $out [format "skew %.1f ps (%s at %.1f, %s at %.1f), insertion %.1f ps, %d sinks" \
      $skew $earliest_pin $earliest $latest_pin $latest $latest [llength $all]]
    figure clock_skew_ps_$corner $skew
    figure clock_insertion_ps_$corner $latest
    figure clock_sinks_$corner [llength $all]
  }
  close $out
}

# Rising-edge arrival of the fabric clock at a pin, early and late, in ps
proc fabric_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(hclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# The fabric clock over every flop that it clocks, at each corner. The specification gives
# no skew or insertion limit for it, so the figures are reported and not judged.
proc report_fabric_clock {file_name} {
  set_mode func
  set sinks {}
  foreach pin [all_registers -rise_clock hclk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
      continue
    }
    lappend sinks $pin
  }
  if {[llength $sinks] == 0} {
    fail "the fabric clock reaches no flop"
  }

  set out [open $file_name w]
  puts $out "Fabric clock arrival in flat timing, mode func, ps from the edge at the hclk port"
  puts $out "(mean of early and late, extracted parasitics of both levels)"
  foreach corner $::corners {
    set scene func_$corner
    set groups {}
    set all {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      set found [fabric_arrival $pin $scene]
      if {$found eq ""} {
        fail "no arrival of hclk at $name in $scene"
      }
      set at [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
      dict lappend groups [sink_level $name] $at
      lappend all [list $at $name]
    }
    puts $out "\nFlops at [dict get {slow SS typical TT fast FF} $corner]"
    puts $out [format "%-16s %6s %8s %8s %8s" level count min mean max]
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-16s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    set all [lsort -real -index 0 $all]
    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts $out [format "skew %.1f ps (%s at %.1f, %s at %.1f), insertion %.1f ps, %d flops" \
      $skew $earliest_pin $earliest $latest_pin $latest $latest [llength $all]]
    figure hclk_skew_ps_$corner $skew
    figure hclk_insertion_ps_$corner $latest
    figure hclk_sinks_$corner [llength $all]
  }
  close $out
}
