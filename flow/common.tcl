# Set-up shared by every stage, then the level's own settings

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Stage input and output
set input $::env(IN)
set output $::env(OUT)
set output_stem [file rootname $output]
set report_dir [file join [file dirname $output] reports]
file mkdir $report_dir
set stage [file tail $output_stem]
set stage_start [clock seconds]

# Layout works at the slow corner (SS, 0.63 V, 100 C). From the clock tree on, a stage sets
# stage_corners to {slow fast} before it sources this file, so that hold is also repaired at
# FF. A partition's views are written one corner a session.
if {![info exists stage_corners]} {
  set stage_corners {slow}
}
if {![info exists stage_modes]} {
  set stage_modes {func}
}
if {[info exists ::env(VIEW_CORNER)]} {
  set stage_corners [list $::env(VIEW_CORNER)]
}

# LAYOUT_MODES narrows the modes that a stage times and repairs, for a level whose
# constraints of one mode are known to be wrong
if {[info exists ::env(LAYOUT_MODES)]} {
  set stage_modes [lmap mode $stage_modes {
    if {$mode ni $::env(LAYOUT_MODES)} {
      continue
    }
    set mode
  }]
}
set corner [lindex $stage_corners 0]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
set srams {fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64}

# Width of the top's M7 straps, which land on the partitions' M6 supply pins at the feed sites;
# a partition's abstract draws one supply pin shape of this width at each site
set feed_strap_width 0.544

# Hardened partitions of this level, with their views in BLOCK_VIEWS/NAME/NAME.lef and .lib
set blocks {}
set block_views build
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}

source $flow_dir/$level.tcl

# Cells of each corner (the kit's first release of each library, as the platform takes it),
# then the SRAMs, which have a typical view only, and the partitions' views of that corner
proc corner_libraries {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
    }
  }
  foreach sram $::srams {
    lappend files $::lib_dir/$sram.lib
  }
  set suffix [dict get {slow "" typical _typical fast _fast} $corner]
  foreach block $::blocks {
    lappend files [file join $::block_views $block $block$suffix.lib]
  }
  return $files
}

if {[llength $stage_corners] == 1} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
} else {
  define_corners {*}$stage_corners
  foreach stage_corner $stage_corners {
    foreach file [corner_libraries $stage_corner] {
      read_liberty -corner $stage_corner $file
    }
  }
}

# Technology, cells and macro views
if {[file extension $input] eq ".v"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform_dir/lef/$sram.lef
  }
  foreach block $blocks {
    read_lef [file join $block_views $block $block.lef]
  }
  read_verilog $input
  link_design $level
} else {
  read_db $input
}

# The level's constraints carry the on-chip variation and the SRAMs' margin. With several
# modes each gets its own scene at every corner; commands then work in the first mode.
# Behind a tree the clocks are propagated in every mode.
proc read_constraints {} {
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {[llength $::stage_modes] == 1} {
    read_sdc $::env(SDC)
    if {$tree} {
      set_propagated_clock [all_clocks]
    }
    return
  }
  foreach mode $::stage_modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC)
  }
  unset ::env(SIGNOFF_MODE)
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  foreach mode [lrange $::stage_modes 1 end] {
    foreach stage_corner $::stage_corners {
      if {"${mode}_$stage_corner" ni $scenes} {
        define_scene ${mode}_$stage_corner -mode $mode -liberty [corner_libraries $stage_corner]
      }
    }
  }
  foreach mode [lreverse $::stage_modes] {
    set_mode $mode
    if {$tree} {
      set_propagated_clock [all_clocks]
    }
  }
}
read_constraints

source $platform_dir/setRC.tcl
if {[file extension $input] ne ".v"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}

# Scan flops come only from the swap, which repair may then size
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx* DFFLQ*}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# Every supply pin on its net, new cells included
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# No endpoint without a constraint
proc check_constraints {} {
  set report $::report_dir/$::stage.unconstrained.rpt
  check_setup -unconstrained_endpoints > $report
  if {[file size $report] > 0} {
    error "unconstrained endpoints, see $report"
  }
}

proc write_stage {} {
  write_db $::output
  write_def $::output_stem.def
}

# Hold cells. Every cell that a hold repair inserts is named with this prefix, and the hold
# share of stage_summary counts exactly those: repair_timing -hold names its buffers
# hold<N>, and the route and ECO stages name their cells in front of short ends by
# insert_hold_cells.
set hold_cell_prefix hold

proc is_hold_cell {inst} {
  return [string match ${::hold_cell_prefix}* [$inst getName]]
}

# Hold ends whose slack is under MARGIN (ps) in any scene, each once, with the cell that its
# setup slack allows: a delay cell where setup has over 70 ps, a buffer from SETUP_FLOOR ps,
# and none below that. COUNT paths a scene are looked at. An output port takes no cell.
proc short_hold_ends {margin setup_floor count} {
  set short_ends {}
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $margin \
                    -group_path_count $count] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[llength [get_pins -quiet $pin]] == 0 || $pin in [dict keys $short_ends]} {
        continue
      }
      set setup_slack [get_property [get_pins $pin] slack_max]
      if {$setup_slack < $setup_floor} {
        continue
      }
      dict set short_ends $pin [expr {$setup_slack > 70 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    }
  }
  return $short_ends
}

# A cell in front of each end of SHORT_ENDS (pin to cell), named hold_TAG and driving a net
# hold_TAG_net, to which the timer appends a number of its own, where TAG names the stage;
# returns the instances inserted
proc insert_hold_cells {short_ends tag} {
  set inserted {}
  dict for {pin cell} $short_ends {
    lappend inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name ${::hold_cell_prefix}_$tag -net_name ${::hold_cell_prefix}_${tag}_net]
  }
  return $inserted
}

# Figures of a stage from the clock tree on: slack in each scene, the tree at each corner,
# area and the share of hold buffers. Writes them to REPORT_DIR/STAGE.summary and the worst
# paths to STAGE.timing.rpt.
proc stage_summary {clock_figures} {
  set core [$::block getCoreArea]
  set used 0.0
  set cells 0
  set cell_area 0.0
  set hold_area 0.0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + $area}]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_cell $inst]} {
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set lines [list \
    [format "utilization_pct %.1f" [expr {100.0 * $used / ([to_um [$core dx]] * [to_um [$core dy]])}]] \
    "cells $cells" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]] \
    [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]]

  set timing_report $::report_dir/$::stage.timing.rpt
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  report_checks -scenes [lindex $scenes 0] -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $timing_report
  foreach scene $scenes {
    set object [sta::find_scene $scene]
    if {$scene eq [lindex $scenes 0]} {
      lappend lines [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack_scene $object max]) * 1e12}]]
      lappend lines [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_scene_cmd $object max] * 1e12}]]
      lappend lines [format "setup_worst_slack_ps %.1f" [expr {[sta::worst_slack_scene $object max] * 1e12}]]
    }
    if {$scene ne [lindex $scenes 0]} {
      lappend lines [format "setup_worst_slack_%s_ps %.1f" $scene [expr {[sta::worst_slack_scene $object max] * 1e12}]]
    }
    lappend lines [format "hold_worst_slack_%s_ps %.1f" $scene [expr {[sta::worst_slack_scene $object min] * 1e12}]]
    set file [open $timing_report a]
    puts $file "\nHold, scene $scene"
    close $file
    report_checks -scenes $scene -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 \
      >> $timing_report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

  dict for {corner values} $clock_figures {
    lassign $values skew insertion
    lappend lines [format "clock_skew_%s_ps %.1f" $corner $skew]
    lappend lines [format "clock_insertion_%s_ps %.1f" $corner $insertion]
  }
  lappend lines "runtime_s [expr {[clock seconds] - $::stage_start}]"

  set file [open $::report_dir/$::stage.summary w]
  puts $file [join $lines \n]
  close $file
  puts "$::stage: [join $lines {, }]"
}

# List of the spare islands: each island's box and its tie-low, then its cells with their
# masters, and at the top the revision nets with their drivers
proc write_spare_list {file_name} {
  set islands {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(.+)_([a-z]+)\d+$} [$inst getName] -> island kind]} {
      dict lappend islands $island $inst
    }
  }
  set file [open $file_name w]
  foreach island [lsort -dictionary [dict keys $islands]] {
    set insts [dict get $islands $island]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set tie none
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie [$inst getName]
      }
    }
    puts $file [format "island %s (%.3f %.3f) (%.3f %.3f) inputs tied by %s, %d cells" $island \
      [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1] $tie [llength $insts]]
    foreach inst $insts {
      puts $file [format "  %-28s %-22s %s%s" [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
        [expr {[$inst isDoNotTouch] ? " dont_touch" : ""}]]
    }
  }
  if {[info exists ::revision_ties]} {
    foreach inst [$::block getInsts] {
      if {[string match $::revision_ties [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        set net [[$inst getFirstOutput] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
          incr loads [$iterm isInputSignal]
        }
        lassign [$inst getLocation] x y
        puts $file [format "revision %s driven by %s %s at (%.3f %.3f), %d loads%s" [$net getName] [$inst getName] \
          [[$inst getMaster] getName] [to_um $x] [to_um $y] $loads [expr {[$inst isDoNotTouch] ? ", dont_touch" : ""}]]
      }
    }
  }
  close $file
}
