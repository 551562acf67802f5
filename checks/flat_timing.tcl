# Timing of the assembled block with every level's netlist and extracted parasitics (SCOPE
# flat), or of one level alone as its own layout run times it (SCOPE fde_beam, fde_adapt or
# fde_top), in mode func at SS, TT and FF and in mode shift at SS and FF. Writes
# OUT/SCOPE.figures and its reports.

set scope flat
if {[info exists ::env(SCOPE)]} {
  set scope $::env(SCOPE)
}
set layout_dir build
if {[info exists ::env(LAYOUT)]} {
  set layout_dir $::env(LAYOUT)
}
set out_dir build/flat
if {[info exists ::env(OUT)]} {
  set out_dir $::env(OUT)
}
set views_dir build/views
if {[info exists ::env(BLOCK_VIEWS)]} {
  set views_dir $::env(BLOCK_VIEWS)
}
set check_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $check_dir]
file mkdir $out_dir

# A check that cannot run fails like one that misses
proc fail {message} {
  puts "FLAT FAIL $::scope: $message"
  exit 1
}

set partitions {fde_beam fde_adapt}
if {$scope eq "flat"} {
  set top fde_top
  set netlist_levels [concat $partitions fde_top]
} elseif {$scope in [concat $partitions fde_top]} {
  set top $scope
  set netlist_levels [list $scope]
} else {
  fail "no such scope"
}
set modes {func shift}
set corners {slow typical fast}
set shift_corners {slow fast}
set scenes [concat [lmap corner $corners {string cat func_ $corner}] \
  [lmap corner $shift_corners {string cat shift_ $corner}]]

# Figures for the limits script, one "name value" line each
set figures {}
proc figure {name value} {
  lappend ::figures [format "%s %.2f" $name $value]
}

proc layout_file {level suffix} {
  set path [file join $::layout_dir $level final.$suffix]
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Libraries of a corner as the flow reads them: the kit's first release of each cell
# library, the SRAMs' typical view and, for the top alone, the partitions' views
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set srams {fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64}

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
  if {$::scope eq "fde_top"} {
    set suffix [dict get {slow "" typical _typical fast _fast} $corner]
    foreach block $::partitions {
      lappend files [file join $::views_dir $block $block$suffix.lib]
    }
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
  return $files
}

# Scenes func_CORNER come from the corners, shift_slow and shift_fast are added
define_corners {*}[lmap corner $corners {string cat func_ $corner}]
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    if {[catch {read_liberty -corner func_$corner $file} message]} {
      fail "cannot read $file: $message"
    }
  }
}

# Netlists, linked from the libraries alone. Fill and tap cells have no timing view and
# stay empty; any other cell without one means that something did not link.
foreach level $netlist_levels {
  set file [layout_file $level v]
  if {[catch {read_verilog $file} message]} {
    fail "cannot read $file: $message"
  }
}
if {![link_design $top]} {
  fail "$top does not link"
}
set physical_only {FILLER* TAPCELL* DECAP*}
set filter "is_hierarchical == 0"
foreach pattern $physical_only {
  append filter " && ref_name !~ $pattern"
}
set empty {}
foreach cell [get_cells -hierarchical * -filter $filter] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict lappend empty [get_property $cell ref_name] [get_full_name $cell]
  }
}
dict for {master cells} $empty {
  fail "[llength $cells] instances of $master have no timing view, such as [lindex $cells 0]"
}

# Partition instances of the flat design, each linked to its own netlist
set instances {}
if {$scope in {flat fde_top}} {
  foreach block $partitions {
    set found [get_cells -quiet * -filter "ref_name == $block"]
    if {$found eq ""} {
      fail "the top has no instance of $block"
    }
    foreach cell $found {
      if {$scope eq "flat" && ![get_property $cell is_hierarchical]} {
        fail "[get_full_name $cell] is not linked to the netlist of $block"
      }
      dict set instances [get_full_name $cell] $block
    }
  }
}

set_mode func
set_mode shift
foreach corner $shift_corners {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
set have [lmap scene [get_scenes] {get_name $scene}]
if {[lsort $have] ne [lsort $scenes]} {
  fail "scenes are $have, not $scenes"
}

# Parasitics of every level, a partition's at each of its instances
proc read_parasitics {file args} {
  if {[catch {read_spef {*}$args $file} message]} {
    fail "cannot read $file: $message"
  }
}

proc parasitics_file {level} {
  set source [layout_file $level spef]
  set file [open $source]
  set head [read $file 4096]
  close $file
  if {![regexp -line {^\*DESIGN "([^"]*)"} $head -> design] || $design ne $level} {
    fail "$source describes no design $level"
  }
  return $source
}

read_parasitics [parasitics_file $top]
if {$scope eq "flat"} {
  foreach block $partitions {
    set file [parasitics_file $block]
    dict for {instance master} $instances {
      if {$master eq $block} {
        read_parasitics $file -path $instance
      }
    }
  }
}

# Every driver with a load has parasitics, in whole. Drivers of nets without loads have
# no wire and the router writes none for them: the spare cells' open outputs are about 2,000
# such drivers. The search stops at the twentieth driver with loads.
proc loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $count
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    if {$section eq "partial"} {
      set partial $count
    }
    continue
  }
  set name [string trim $line]
  if {$section ne "none" || $name eq ""} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq "" || [loads $object] > 0} {
    lappend missing $name
    if {[llength $missing] >= 20} {
      break
    }
  }
}
if {$section eq ""} {
  fail "no parasitic annotation could be read"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers with loads have no parasitics, such as [lindex $missing 0]"
}
if {$partial > 0} {
  fail "$partial drivers have parasitics in part only"
}

# Constraints of each mode behind the built trees, as every level's final timing reads them,
set clock_tree_built 1
# of the speed grade GRADE: its figures (constraints/grade_GRADE.sdc), then the level's own
if {![info exists ::env(GRADE)]} {
  fail "no speed grade given (GRADE)"
}
set sdc_files [list [file join $repo_dir constraints grade_$::env(GRADE).sdc] [file join $repo_dir constraints $top.sdc]]
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    fail "missing $sdc"
  }
}
foreach mode $modes {
  set ::env(SIGNOFF_MODE) $mode
  foreach sdc $sdc_files {
    if {[catch {read_sdc -mode $mode $sdc} message]} {
      fail "cannot read $sdc in mode $mode: $message"
    }
  }
}
unset ::env(SIGNOFF_MODE)
foreach mode [lreverse $modes] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# No endpoint without a constraint, and no register without a clock, in either mode. An
# input port that drives nothing (ahb_htrans[0] of the top) has no path and is left out.
foreach mode $modes {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set report [file join $out_dir $scope.$mode.check_setup.rpt]
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  set gaps {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" && [loads $port] == 0} {
      continue
    }
    lappend gaps $name
  }
  if {[llength $gaps] > 0} {
    fail "constraints in mode $mode leave [llength $gaps] gaps, such as [lindex $gaps 0], see $report"
  }
}
set_mode func

# Worst slack and total negative slack of each scene, and every endpoint that misses
set timing_report [file join $out_dir $scope.timing.rpt]
set file [open $timing_report w]
close $file
foreach scene $scenes {
  set object [sta::find_scene $scene]
  figure setup_slack_ps_$scene [expr {[sta::worst_slack_scene $object max] * 1e12}]
  figure setup_tns_ps_$scene [expr {[sta::total_negative_slack_scene_cmd $object max] * 1e12}]
  figure hold_slack_ps_$scene [expr {[sta::worst_slack_scene $object min] * 1e12}]
  figure hold_tns_ps_$scene [expr {[sta::total_negative_slack_scene_cmd $object min] * 1e12}]
  foreach side {max min} check {setup hold} {
    set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    figure ${check}_failing_endpoints_$scene [llength $failing]
    set file [open $timing_report a]
    puts $file "\n[string totitle $check], scene $scene: worst paths"
    close $file
    report_checks -scenes $scene -path_delay $side -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
      -digits 1 >> $timing_report
    if {[llength $failing] > 0} {
      set file [open $timing_report a]
      puts $file "\n[string totitle $check], scene $scene: all [llength $failing] failing endpoints"
      close $file
      report_checks -scenes $scene -path_delay $side -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 2 >> $timing_report
    }
  }
}

# Paths across a partition boundary. Flat, they pass the partition's pins; the top alone
# ends them at, or starts them from, the partition's timing view; a partition alone starts
# them at its inputs or ends them at its outputs, under its port budgets. Every endpoint's
# worst path goes to SCOPE.boundary_ends, for the limits script to set the levels side by side.
set boundaries {}
if {$scope eq "flat" || $scope eq "fde_top"} {
  dict for {instance master} $instances {
    set clock_pin [get_pins $instance/clk]
    set inputs [lsearch -all -inline -not -exact [get_pins $instance/* -filter "direction == input"] $clock_pin]
    set outputs [get_pins $instance/* -filter "direction == output"]
    if {$scope eq "flat"} {
      dict set boundaries ${instance}_in [list -through $inputs]
      dict set boundaries ${instance}_out [list -through $outputs]
    } else {
      dict set boundaries ${instance}_in [list -to $inputs]
      dict set boundaries ${instance}_out [list -from $outputs]
    }
  }
} else {
  set clock_port [get_ports clk]
  dict set boundaries port_in [list -from [lsearch -all -inline -not -exact [all_inputs] $clock_port]]
  dict set boundaries port_out [list -to [all_outputs]]
}

set boundary_report [file join $out_dir $scope.boundary.rpt]
set report [open $boundary_report w]
set ends_file [open [file join $out_dir $scope.boundary_ends] w]
puts $report [format "%-12s %-12s %-5s %9s  %s" boundary scene check "slack ps" "start -> end"]
set worst_paths {}
foreach scene $scenes {
  foreach side {max min} check {setup hold} {
    dict for {boundary selection} $boundaries {
      set worst ""
      foreach end [find_timing_paths {*}$selection -path_delay $side -scenes $scene \
          -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts $ends_file [format "%s %s %s %.2f %s %s" $boundary $scene $check $slack $start $finish]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $start $finish]
        }
      }
      if {$worst eq ""} {
        continue
      }
      lassign $worst slack start finish
      figure ${boundary}_${check}_ps_$scene $slack
      puts $report [format "%-12s %-12s %-5s %9.2f  %s -> %s" $boundary $scene $check $slack $start $finish]
      set key $scene,$check
      if {![dict exists $worst_paths $key] || $slack < [lindex [dict get $worst_paths $key] 0]} {
        dict set worst_paths $key [list $slack $selection]
      }
    }
  }
}
close $ends_file
close $report
dict for {key value} $worst_paths {
  lassign [split $key ,] scene check
  lassign $value slack selection
  set file [open $boundary_report a]
  puts $file "\nWorst path across a boundary, $check, scene $scene"
  close $file
  report_checks {*}$selection -scenes $scene -path_delay [dict get {setup max hold min} $check] \
    -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $boundary_report
}

# The sample clock at every partition clock port and SRAM clock pin, flat over both levels,
# and the fabric clock at its flops
if {$scope eq "flat"} {
  source [file join $check_dir clock_tree.tcl]
  report_flat_clock [file join $out_dir $scope.clock.rpt]
  report_fabric_clock [file join $out_dir $scope.hclk.rpt]
}

set file [open [file join $out_dir $scope.figures] w]
puts $file [join $figures \n]
close $file
puts "FLAT DONE $scope: [llength $figures] figures in [file join $out_dir $scope.figures]"
