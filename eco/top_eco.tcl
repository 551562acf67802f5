# Functional ECO of the routed top: the changed cones that eco/cones.py found (CONES) go into
# the start's routed database (IN). Start cells stay where they are. New cells are placed in
# free space, new flops get their own clock and scan-enable buffers beside the nearest sample
# clock leaf and join the end of one scan chain, and the changed nets are routed again.
# Setup and hold of the new logic are repaired before and after routing.

set stage_corners {slow fast}
set stage_modes {func shift}
set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/clock_report.tcl
source $::env(CONES)
set scan_master SDFHx1_ASAP7_75t_R

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_wire_rc -clock -layer M5
set db [ord::get_db]
set log [open $report_dir/$stage.eco.rpt w]

# Start cells: none is moved, resized or removed by repair, and the fillers give way
remove_fillers
# Start cells stay locked in place through every step of the stage, the clock tree builder's
# legalization included
set start_cells {}
set locked_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells [$inst getName]
  }
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend start_nets [$net getName]
  }
}

# Nets whose pins change lose their wires at the end
set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}]
}

# Start cells by name as synthesis writes it: the database escapes brackets. Registers also
# go by name without the cell type that synthesis appends.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set registers {}
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
  if {[is_flop $inst]} {
    regsub {\$_[A-Z0-9_]+_$} [plain [$inst getName]] "" base
    dict set registers $base $inst
  }
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The net in the start that a leaf of the new cones names. A leaf input port is read behind its
# port buffer, as the start's own loads read it.
proc leaf_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    new {
      return [new_net $name]
    }
    register {
      if {![dict exists $::registers $name]} {
        error "ECO: no register $name in the start"
      }
      set iterm [[dict get $::registers $name] findITerm $pin]
    }
    macro {
      if {![dict exists $::instances $name]} {
        error "ECO: no instance $name in the start"
      }
      set iterm [[dict get $::instances $name] findITerm $pin]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO: no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    regsub -all {[^A-Za-z0-9_]} "eco_${name}_$pin" _ net_name
    set net [odb::dbNet_create $::block $net_name]
    $iterm connect $net
  }
  return $net
}

proc connect {inst pin ref} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  set net [leaf_net $ref]
  $iterm connect $net
  touch $net
}

# New gates of the changed cones
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set added $name 1
  dict for {pin ref} $connections {
    connect $inst $pin $ref
  }
}

# New registers, as scan flops like every other. SDFHx1 has only QN, as the synthesized flops.
set new_flops {}
foreach register $eco_registers {
  lassign $register name master_name connections
  if {![string match DFFHQN* $master_name]} {
    error "ECO: new register $name is a $master_name, which has no scan twin"
  }
  set name [escaped $name]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict set added $name 1
  lappend new_flops $inst
  dict for {pin ref} $connections {
    connect $inst $pin $ref
  }
}

# Changed endpoints read their new cones; what drove them before is swept if nothing else
# reads it
set swept {}
set dead_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint key ref
  lassign $key kind name pin
  switch $kind {
    register {
      set iterm [[dict get $registers $name] findITerm $pin]
    }
    macro {
      set iterm [[dict get $instances $name] findITerm $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set iterm [driver_of $net]
      if {$iterm eq ""} {
        error "ECO: output port $name has no driver"
      }
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "ECO: output port $name has no port buffer"
      }
      set iterm [$buffer findITerm A]
    }
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  touch $old_net
  lappend dead_nets [$old_net getName]
  set net [leaf_net $ref]
  $iterm connect $net
  touch $net
  puts $log "endpoint $name/$pin: [$old_net getName] -> [$net getName]"
}

proc unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

while {[llength $dead_nets] > 0} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [$net isSpecial] || ![unread $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $inst] || [$master getType] ne "CORE"} {
      continue
    }
    set all_unread 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} {
        set all_unread 0
      }
    }
    if {!$all_unread} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        touch $input_net
        lappend dead_nets [$input_net getName]
      }
    }
    lappend swept [$inst getName]
    dict unset start_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts $log "cells removed [llength $swept]"
foreach name [lsort $swept] {
  puts $log "  removed $name"
}

# First places: the mean of the placed cells each new cell connects to, repeated so that
# cells that only meet other new cells follow them; left-overs go to the middle of the core
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
set fence_count {}
set fence_flops {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach name [dict keys $added] {
    if {[dict exists $placed $name]} {
      continue
    }
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set neighbour_name [$neighbour getName]
        if {$neighbour_name eq $name} {
          continue
        }
        if {[dict exists $start_cells $neighbour_name] || [dict exists $placed $neighbour_name]} {
          lassign [center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set placed $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  foreach name [dict keys $placed] {
    set inst [$block findInst $name]
    lassign [dict get $placed $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
set core [$block getCoreArea]
foreach name [dict keys $added] {
  if {![dict exists $placed $name]} {
    set inst [$block findInst $name]
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
    puts $log "no placed neighbour: $name"
  }
}

# Legal places for the new cells alone. The first time, the placer spreads them from their
# first places into free room, since over a thousand cells at the means of their neighbours
# crowd the south strip far past what the router can serve.
proc legalize {{spread 0}} {
  if {$spread} {
    global_placement -skip_initial_place -skip_io -density $::eco_density
  }
  detailed_placement
}

# Fences keep the new logic where its wires are short and the channels have room. The
# channel above u_adapt is half full from x = 120 to 165 um, where the register file and the
# crossing sit, and wires from below u_adapt that come up the west column crowd its corner
# past what the router can serve. So the squarer and the accumulator go below u_adapt at its
# east end, the energy registers and the gates that read only them (and the access address)
# go into the empty east end of the channel above it, and only the gates of the read path
# that also read the older registers join those registers. The accumulator's value then rises
# in the east column, and the read path gets one word from its east side.
set north_homes {u_handshake.* u_ahb.* u_regs.*}
set energy_homes {u_err_energy.energy}
set energy_reads {u_err_energy.energy u_handshake.dst_request}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc side {homes reads} {
  set north 0
  set energy 0
  foreach home $homes {
    if {[matches $home $::north_homes]} {
      set north 1
    } elseif {[matches $home $::energy_homes]} {
      set energy 1
    }
  }
  if {$north} {
    foreach read $reads {
      if {![matches $read $::energy_reads]} {
        return north
      }
    }
    return energy
  }
  return [expr {$energy ? "energy" : "south"}]
}

set adapt_box [[dict get $instances u_adapt] getBBox]
set core [$block getCoreArea]
set column [um 6.912]
set east [um 165.0]
set fences [dict create \
  south [list $east [$core yMin] [$adapt_box xMax] [$adapt_box yMin]] \
  energy [list $east [$adapt_box yMax] [expr {[$adapt_box xMax] + $column}] [$core yMax]] \
  north [list [expr {[$adapt_box xMin] - $column}] [$adapt_box yMax] $east [$core yMax]]]
set groups {}
dict for {fence box} $fences {
  set region [odb::dbRegion_create $block eco_$fence]
  odb::dbBox_create $region {*}$box
  dict set groups $fence [odb::dbGroup_create $region eco_$fence]
}
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {[dict exists $eco_homes $name]} {
    set fence [side [dict get $eco_homes $name] [dict get $eco_support $name]]
  } else {
    regsub {\$_[A-Z0-9_]+_$} [plain $name] "" base
    regsub {\[[0-9]+\]$} $base "" bus
    set fence [side [list $bus] {}]
  }
  [dict get $groups $fence] addInst $inst
  if {$inst in $new_flops} {
    dict lappend fence_flops $fence $inst
  }
  lassign [dict get $fences $fence] x0 y0 x1 y1
  lassign [center $inst] x y
  $inst setLocation [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}] \
    [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
  dict incr fence_count $fence
}
puts $log "fences: $fence_count"

set eco_density 0.6
global_route -start_incremental
legalize 1
dict for {fence group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Clock and scan enable of the new flops, a tree for each fence's flops. Its root buffer
# hangs on the clock net two levels above the nearest start flop, so that with the tree that
# the builder adds below it the new flops see about the insertion of their neighbours.
proc nearest_flop {x y} {
  set best ""
  set best_distance 0
  dict for {base inst} $::registers {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![string match *_clk [$clock_net getName]] || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    lassign [center $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set clock_buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set clock_nets {}
dict for {fence members} $fence_flops {
  set xs [lmap flop $members {lindex [center $flop] 0}]
  set ys [lmap flop $members {lindex [center $flop] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set neighbour [nearest_flop $x $y]
  set parent_net [[$neighbour findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set parent_net [[[[driver_of $parent_net] getInst] findITerm A] getNet]
  }

  set root [odb::dbInst_create $block $clock_buffer_master eco_clkroot_$fence]
  set clock_net [odb::dbNet_create $block eco_clk_$fence]
  $clock_net setSigType CLOCK
  [$root findITerm A] connect $parent_net
  [$root findITerm Y] connect $clock_net
  touch $parent_net
  lappend clock_nets eco_clk_$fence

  set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_sebuf_$fence]
  set enable_net [odb::dbNet_create $block eco_se_$fence]
  set neighbour_enable [[$neighbour findITerm SE] getNet]
  [$enable_buffer findITerm A] connect $neighbour_enable
  [$enable_buffer findITerm Y] connect $enable_net
  touch $neighbour_enable

  foreach flop $members {
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
  }
  foreach buffer [list $root $enable_buffer] {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] 1
  }
  touch $enable_net
  puts $log "clock of fence $fence: [llength $members] flops, root on [$parent_net getName] near [$neighbour getName]"
}

set before [llength [$block getInsts]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $clock_nets -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L \
  -no_inverters -max_skew 10
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $added [$inst getName]]} {
    dict set added [$inst getName] 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts $log "clock tree cells [expr {[llength [$block getInsts]] - $before}]"
legalize

# Scan: the new flops join the end of the sample-clock chain whose last flop is nearest to
# them, in nearest-neighbour order, ahead of that chain's output buffer
set chain_lines [split [string trim [read [set file [open $::env(START_CHAINS)]]]] \n]
close $file
set chains {}
set current ""
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    lassign $line - scan_in scan_out clock count
    set current $scan_out
    dict set chains $current [dict create scan_in $scan_in clock $clock flops {}]
  } else {
    dict with chains $current {
      lappend flops [string trim $line]
    }
  }
}
set xs [lmap flop $new_flops {lindex [center $flop] 0}]
set ys [lmap flop $new_flops {lindex [center $flop] 1}]
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best ""
dict for {scan_out chain} $chains {
  if {[dict get $chain clock] ne "clk"} {
    continue
  }
  set last [$block findInst [lindex [dict get $chain flops] end]]
  lassign [center $last] lx ly
  set distance [expr {abs($lx - $x) + abs($ly - $y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $scan_out
    set best_distance $distance
  }
}
set chain [dict get $chains $best]
set last [$block findInst [lindex [dict get $chain flops] end]]
regsub -all {\[|\]} $best _ plain_name
set out_buffer [$block findInst ${plain_name}buffer]
if {$out_buffer eq "NULL"} {
  error "ECO: no output buffer of chain $best"
}
set remaining $new_flops
set previous $last
set order {}
while {[llength $remaining] > 0} {
  lassign [center $previous] px py
  set best_index 0
  set best_distance ""
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    lassign [center [lindex $remaining $index]] fx fy
    set distance [expr {abs($fx - $px) + abs($fy - $py)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
  }
  set flop [lindex $remaining $best_index]
  set remaining [lreplace $remaining $best_index $best_index]
  set scan_net [[$previous findITerm QN] getNet]
  [$flop findITerm SI] connect $scan_net
  touch $scan_net
  lappend order $flop
  set previous $flop
}
set old_end_net [[$out_buffer findITerm A] getNet]
[$out_buffer findITerm A] disconnect
touch $old_end_net
set end_net [[$previous findITerm QN] getNet]
[$out_buffer findITerm A] connect $end_net
touch $end_net

# The chain list of the changed top
set file [open $report_dir/scan_chains.txt w]
dict for {scan_out chain} $chains {
  set flops [dict get $chain flops]
  if {$scan_out eq $best} {
    set flops [concat $flops [lmap flop $order {$flop getName}]]
  }
  puts $file "chain [dict get $chain scan_in] $scan_out [dict get $chain clock] [llength $flops]"
  foreach flop $flops {
    puts $file "  $flop"
  }
}
close $file
puts $log "scan: [llength $order] new flops at the end of the chain to $best"

legalize
check_supplies
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  close $log
  write_stage
  exit
}

# Timing of the new logic on global routes of the changed nets, the start's cells untouched
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints

# Repair works on the new logic alone: the start's cells, and its nets that the ECO leaves
# as they are, are out of its reach. Estimated on global routes, a hundred of the start's
# long nets look short of slew that their detailed routes meet.
proc hold_start_cells {value} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach name $::start_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![dict exists $::touched $name]} {
      $net setDoNotTouch $value
    }
  }
}

global_route -start_incremental
set before [llength [$block getInsts]]
hold_start_cells 1
repair_design
repair_timing -setup -setup_margin 5
hold_start_cells 0
legalize
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $added [$inst getName]]} {
    dict set added [$inst getName] 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $log "repair cells [expr {[llength [$block getInsts]] - $before}]"

set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]
if {$antennas > 0} {
  repair_antennas
}
detailed_route -output_drc $report_dir/$stage.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1

# Ends still short of the hold margin on extracted wires get a cell in front, as the start's
# own last round did
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
set short_ends {}
foreach scene [get_scenes] {
  foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $eco_hold_margin -group_path_count 100] {
    set pin [get_full_name [get_property $path endpoint]]
    set setup_slack [expr {[get_property [get_pins $pin] slack_max] * 1e12}]
    if {[dict exists $short_ends $pin] || $setup_slack < 40} {
      continue
    }
    dict set short_ends $pin [expr {$setup_slack > 70 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  }
}
if {[dict size $short_ends] > 0} {
  global_route -start_incremental
  set index 0
  dict for {pin cell} $short_ends {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index
    dict set added eco_hold_$index 1
    incr index
  }
  legalize
  global_route -end_incremental
  detailed_route -output_drc $report_dir/$stage.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
}
puts $log "hold cells after routing [dict size $short_ends]"
dict for {pin cell} $short_ends {
  puts $log "  $cell before $pin"
}

# Start cells placed again, the partitions and SRAMs fixed as the floorplan left them
foreach name $locked_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [expr {[[$inst getMaster] isBlock] ? "FIRM" : "PLACED"}]
  }
}
check_supplies
write_stage
puts $log "cells added [dict size $added]"
close $log

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
stage_summary [report_clock_tree $report_dir/$stage.clock.rpt]
