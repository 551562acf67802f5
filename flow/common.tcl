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

# Layout works at the slow corner (SS, 0.63 V, 100 C); a partition's views are also written
# at the others, one session each
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The kit's first release of each library, as the platform takes it
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*]] 0]
  }
}

# SRAMs have a typical view only
set srams {fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# Hardened partitions of this level, with their views in BLOCK_VIEWS/NAME/NAME.lef and .lib
set blocks {}
set block_views build
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}

source $flow_dir/$level.tcl

set view_suffix [dict get {slow "" typical _typical fast _fast} $corner]
foreach block $blocks {
  read_liberty [file join $block_views $block $block$view_suffix.lib]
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

# The level's constraints carry the on-chip variation and the SRAMs' margin
read_sdc $::env(SDC)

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
