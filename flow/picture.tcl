# Layout picture of one stage, drawn by OpenROAD from the stage's DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$sram.lef
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach folder [glob -nocomplain -type d [file join $::env(BLOCK_VIEWS) *]] {
    set lef [file join $folder [file tail $folder].lef]
    if {[file exists $lef]} {
      read_lef $lef
    }
  }
}
read_def $::env(IN)

# Macros, pins and the density of the cells; supply straps and taps off
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {Layers/M6 false}
}

# With ONLY=spares the picture keeps the macros and the spare islands alone, without wires, as
# a map of the islands; the database in memory loses every other cell, and nothing is written
if {[info exists ::env(ONLY)] && $::env(ONLY) eq "spares"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  lappend options {Nets/Signal false} {Nets/Clock false}
}

# With ONLY=eco the picture keeps the macros, the spare islands, the cells that a metal-only
# ECO rewired and the wires of the nets that it routed again, as its stage report ECO_REPORT
# lists them; AREA (x0 y0 x1 y1 in um) draws that part alone
if {[info exists ::env(ONLY)] && $::env(ONLY) eq "eco"} {
  set file [open $::env(ECO_REPORT)]
  set report [read $file]
  close $file
  if {![regexp -line {^instances_rewired \d+: (.*)$} $report -> rewired]
      || ![regexp -line {^nets_routed_again \d+: (.*)$} $report -> routed]} {
    error "$::env(ECO_REPORT) lists no rewired instances or routed nets"
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] && ![string match spare_* $name] && $name ni $rewired} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getName] ni $routed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set options [lsearch -all -inline -not $options {Layers/M6 false}]
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set longest [expr {max([$die dx], [$die dy]) / double($dbu)}]
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
if {[info exists ::env(AREA)]} {
  set width [expr {[lindex $::env(AREA) 2] - [lindex $::env(AREA) 0]}]
  save_image -area $::env(AREA) -resolution [expr {$width / 1000.0}] {*}$arguments $::env(OUT)
} else {
  save_image -resolution [expr {min($longest / 1000.0, 0.2)}] {*}$arguments $::env(OUT)
}
