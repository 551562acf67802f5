# Setup endpoints of the assembled block below a slack threshold, mode func at SS

proc fail {message} {
  puts "ENDPOINTS FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

if {![info exists ::env(GRADE)]} {
  fail "no speed grade given (GRADE)"
}
set grade $::env(GRADE)
set layout_dir [setting LAYOUT build]
set out_dir [setting OUT build/endpoints]
set threshold [setting SLACK_BELOW_PS 101]
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out_dir

proc layout_file {level suffix} {
  set path [file join $::layout_dir $level final.$suffix]
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Libraries, corners and modes as the flat timing check sets them up. Every scene is
# defined, not only func_slow, because the constraints set each I/O delay against a
# reference clock pin that they choose over all scenes.
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set srams {fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64}
set corners {slow typical fast}
set shift_corners {slow fast}

proc corner_libraries {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]]
      if {$found eq ""} {
        fail "no $group $vt library for $tag in $::lib_dir"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach sram $::srams {
    lappend files $::lib_dir/$sram.lib
  }
  return $files
}

define_corners {*}[lmap corner $corners {string cat func_ $corner}]
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner func_$corner $file
  }
}

# Netlists of both levels
set partitions {fde_beam fde_adapt}
foreach level [concat $partitions fde_top] {
  read_verilog [layout_file $level v]
}
if {![link_design fde_top]} {
  fail "fde_top does not link"
}

set_mode func
set_mode shift
foreach corner $shift_corners {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}

# Parasitics of the top, then of each partition at every one of its instances
read_spef [layout_file fde_top spef]
foreach block $partitions {
  set instances [get_cells -quiet * -filter "ref_name == $block"]
  if {$instances eq ""} {
    fail "the top has no instance of $block"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] [layout_file $block spef]
  }
}

# Constraints of the grade, then the top's, in both modes
set clock_tree_built 1
set sdc_files [list [file join $repo_dir constraints grade_$grade.sdc] [file join $repo_dir constraints fde_top.sdc]]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  foreach sdc $sdc_files {
    if {![file readable $sdc]} {
      fail "missing $sdc"
    }
    read_sdc -mode $mode $sdc
  }
}
unset ::env(SIGNOFF_MODE)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Worst path of every endpoint under the threshold, in full. The summary lines are read
# back from this report because the timer's path point handles (get_property points)
# went stale partway through the list.
set scene func_slow
set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]
set report [file join $out_dir endpoints_$grade.rpt]
report_checks -path_delay max -scenes $scene -slack_max $threshold -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack -fields {input_pins} -digits 2 > $report

# Cell masters in short form, such as FAx1_R for FAx1_ASAP7_75t_R
proc short_master {master} {
  regsub {_ASAP7_75t_} $master _ master
  return $master
}

# One line per path: slack, endpoint, startpoint, logic levels, data path delay from the
# startpoint's clock pin (or port), its wire share, launch and capture clock latency,
# reconvergence credit, setup time, and the cells in path order with their delay
proc summary_line {path} {
  set launch ""
  set capture ""
  set crpr 0.0
  set setup 0.0
  set pins {}
  set section launch
  foreach line $path {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
      if {$section eq "launch"} {
        set launch $delay
      } else {
        set capture $delay
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> delay]} {
      set setup [expr {-$delay}]
    } elseif {[regexp {data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      break
    } elseif {$section eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time name master]} {
      lappend pins [list $name $master $delay $time]
    }
  }
  if {![info exists slack] || $launch eq "" || $capture eq "" || [llength $pins] < 2} {
    fail "cannot read the path to [lindex $pins end 0]"
  }

  set start [lindex $pins 0]
  set finish [lindex $pins end]
  set cells {}
  set instance ""
  set wire 0.0
  foreach pin $pins {
    lassign $pin name master delay
    if {$master in {in out}} {
      set owner $name
    } else {
      set owner [file dirname $name]
    }
    if {$owner ne $instance} {
      if {$pin ne $start} {
        set wire [expr {$wire + $delay}]
      }
      if {$master ni {in out}} {
        lappend cells [list [short_master $master] 0.0]
      }
      set instance $owner
    } elseif {$master ni {in out}} {
      lset cells end 1 [expr {[lindex $cells end 1] + $delay}]
    }
  }
  set cells [lmap cell $cells {format %s:%.1f {*}$cell}]
  set levels [expr {[llength $cells] - ([lindex $start 1] in {in out} ? 0 : 1) - ([lindex $finish 1] in {in out} ? 0 : 1)}]
  set data [expr {[lindex $finish 3] - [lindex $start 3]}]
  return [format "%.2f %s %s %d %.1f %.1f %.1f %.1f %.1f %.1f %s" $slack [lindex $finish 0] [lindex $start 0] \
    $levels $data $wire $launch $capture $crpr $setup [join $cells ,]]
}

set file [open $report]
set text [read $file]
close $file
set lines {}
set path {}
foreach line [split $text \n] {
  if {[string match Startpoint:* $line]} {
    if {$path ne ""} {
      lappend lines [summary_line $path]
    }
    set path {}
  }
  if {$path ne "" || [string match Startpoint:* $line]} {
    lappend path $line
  }
}
if {$path ne ""} {
  lappend lines [summary_line $path]
}

set ends [find_timing_paths -path_delay max -scenes $scene -slack_max $threshold \
  -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] != [llength $lines]} {
  fail "[llength $ends] endpoints are below $threshold ps, but $report holds [llength $lines] paths"
}

set list_file [file join $out_dir endpoints_$grade.txt]
set file [open $list_file w]
puts $file "# flow/endpoint_classes.tcl GRADE=$grade LAYOUT=[file normalize $layout_dir] scene $scene, setup slack below $threshold ps, worst [format %.2f $worst] ps, [llength $lines] endpoints"
puts $file "# slack_ps endpoint startpoint levels data_ps wire_ps launch_ps capture_ps crpr_ps setup_ps cell:delay_ps"
if {$lines ne ""} {
  puts $file [join $lines \n]
}
close $file
puts "ENDPOINTS DONE $grade: [llength $lines] endpoints below $threshold ps in $list_file, worst [format %.2f $worst] ps"
