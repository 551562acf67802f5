# Arrival of the sample clock at every flop, SRAM and partition clock pin, at SS and FF.
# At the top a partition's pin counts with the insertion delay that its timing view gives,
# so the spread covers the registers of both levels.

# Rising-edge arrival at a pin, early and late, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Insertion delay inside a partition at one corner, {min max} from its timing view, at the
# clock's slew at the partition's pin
proc block_insertion {master corner slew} {
  set suffix [dict get {slow "" typical _typical fast _fast} $corner]
  set file [open [file join $::block_views $master $master$suffix.lib]]
  set text [read $file]
  close $file
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $side]
    if {![regexp $pattern $text -> template values]} {
      error "no ${side}_clock_tree_path in the $corner view of $master"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend found [lindex $values 0]
      continue
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
    set slews [split $slews ,]
    set value [lindex $values end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set upper [lindex $slews $index]
      if {$slew <= $upper} {
        set lower [lindex $slews $index-1]
        set share [expr {max(0.0, ($slew - $lower) / ($upper - $lower))}]
        set value [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
        break
      }
    }
    lappend found $value
  }
  return $found
}

# Writes the table to a file and returns {corner {skew insertion}} for the summary
proc report_clock_tree {file_name} {
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    set master [[$inst getMaster] getName]
    if {$master in $::srams} {
      set kind sram
    } elseif {$master in $::blocks} {
      set kind partition
    } else {
      set kind flop
    }
    lappend sinks $pin $kind $master
  }

  set out [open $file_name w]
  set figures {}
  foreach corner $::stage_corners {
    set groups {}
    set all {}
    set sram_lines {}
    foreach {pin kind master} $sinks {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival early late
      set at [expr {($early + $late) / 2.0}]
      if {$kind eq "partition"} {
        set slew [get_property $pin [dict get {slow slew_max fast slew_min typical slew_max} $corner]]
        lassign [block_insertion $master $corner $slew] inside_min inside_max
        set name [get_full_name $pin]
        puts $out [format "%-6s %-28s pin %8.1f  registers %8.1f to %8.1f ps" $corner $name $at \
          [expr {$at + $inside_min}] [expr {$at + $inside_max}]]
        dict lappend groups "partition registers" [expr {$at + $inside_min}] [expr {$at + $inside_max}]
        lappend all [expr {$at + $inside_min}] [expr {$at + $inside_max}]
      } else {
        dict lappend groups $kind $at
        lappend all $at
        if {$kind eq "sram"} {
          lappend sram_lines $pin $at
        }
      }
    }
    dict for {group values} $groups {
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      puts $out [format "%-6s %-20s %5d  min %7.1f  mean %7.1f  max %7.1f ps" $corner $group [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    # Each SRAM clock pin with the cell that drives it, against the flops' mean
    if {[dict exists $groups flop]} {
      set flops [dict get $groups flop]
      set flop_mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
      foreach {pin at} $sram_lines {
        set driver [[[[$::block findInst [get_full_name [$pin instance]]] findITerm clk] getNet] getFirstOutput]
        set gate [$driver getInst]
        puts $out [format "%-6s sram %-44s gate %-44s %-22s %8.1f ps, %+6.1f ps from the flops' mean" $corner \
          [get_full_name $pin] [$gate getName] [[$gate getMaster] getName] $at [expr {$at - $flop_mean}]]
      }
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set insertion [tcl::mathfunc::max {*}$all]
    puts $out [format "%-6s skew %.1f ps, largest insertion %.1f ps (source latency included)" $corner $skew $insertion]
    dict set figures $corner [list $skew $insertion]
  }
  close $out
  return $figures
}

# The tree builder meets each partition's latest register with the top's flops, so on the
# average a partition's registers come out early, by up to 50 ps on a beam. Clock buffers
# ahead of each partition's pin move the middle of its registers' range, as its timing views
# give it, toward the mean of the top's own flops, as long as a buffer brings the worse of
# SS and FF nearer.
proc mean_flop_arrival {scene} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[[$::block findInst [get_full_name [$pin instance]]] getMaster] getName]
    if {$master ni $::srams && $master ni $::blocks} {
      lassign [clock_arrival $pin $scene] early late
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc partition_middle {pin corner} {
  lassign [clock_arrival $pin $corner] early late
  set inst [$::block findInst [get_full_name [$pin instance]]]
  set slew [get_property $pin [dict get {slow slew_max fast slew_min} $corner]]
  lassign [block_insertion [[$inst getMaster] getName] $corner $slew] inside_min inside_max
  return [expr {($early + $late + $inside_min + $inside_max) / 2.0}]
}

# Worst offset of a partition's registers from the top's flops over SS and FF, with its sign
proc partition_offset {pin targets} {
  set worst 0.0
  dict for {corner target} $targets {
    set offset [expr {[partition_middle $pin $corner] - $target}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# The last buffer of a chain out again, its load back on the net that fed it
proc undo_buffer {buffer load} {
  set feed [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $load connect $feed
}

proc balance_partition_clocks {estimate buffer} {
  set targets [dict create slow [mean_flop_arrival slow] fast [mean_flop_arrival fast]]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] getName] ni $::blocks} {
      continue
    }
    set name [get_full_name $pin]
    set box [[$inst findITerm clk] getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set before [partition_offset $pin $targets]
    set offset $before
    set added 0
    while {$offset < 0 && $added < 12} {
      set buffer_inst [insert_buffer -buffer_cell $buffer -load_pins [list $name] \
        -location [list $x [expr {$y + 1.0}]] -buffer_name clkbuf_balance -net_name clknet_balance]
      if {$estimate ne "none"} {
        estimate_parasitics -$estimate
      }
      set next [partition_offset $pin $targets]
      if {abs($next) >= abs($offset)} {
        undo_buffer [$::block findInst [get_full_name $buffer_inst]] [$inst findITerm clk]
        if {$estimate ne "none"} {
          estimate_parasitics -$estimate
        }
        break
      }
      set offset $next
      incr added
    }
    puts [format "%s: registers %.1f ps off the top's flops, now %.1f ps after %d buffers" \
      $name $before $offset $added]
  }
}
