# Scan stitch by location, on the timing-driven global placement.
# The scan ports of every level stand together on one edge. Each clock's flops are cut into
# strips across that edge, one a chain, of equal count, and the chains take the strips in the
# order of their pins along the edge. A strip is cut into narrow bands parallel to the edge; its
# chain runs out from the edge through every other band and back through the rest, each band
# along the edge one way and the next the other way, so both of its ends lie at the edge beside
# its pins, and it passes between flops that stand apart (the west strip and the east channel
# of the top) once on its way out and once back. Chains never mix clocks, and none ends on a
# synchronizer's first stage. SDFHx1 has only QN, so each flop inverts the shifted data.

set max_chain_length 1200
set scan_out_buffer BUFx2_ASAP7_75t_R
# Width of a strip's bands, in um
set scan_band 1.5

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      set candidate [$inst findITerm $input]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Outputs tied low, directly or through buffers
proc is_tied_low {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Remove the cells behind a net that nothing reads any more
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  set inputs {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

proc is_sequential {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDF* $name] || [string match DFF* $name]}]
}

# A synchronizer's first stage takes its data from a flop on another clock, or from a flop
# with an asynchronous reset, through nothing but inverters and buffers
proc is_first_stage {flop clock_of} {
  set iterm [$flop findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {![regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
      break
    }
    set iterm [$source findITerm A]
  }
  if {![is_sequential $source]} {
    return 0
  }
  if {[string match DFFASR* [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $flop]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Band of a flop {ACROSS DEPTH FLOP}: its depth from the edge in steps of the band width
proc band_of {entry} {
  return [expr {int(floor([lindex $entry 1] / double([um $::scan_band])))}]
}

# Flops {ACROSS DEPTH FLOP} band by band, away from the edge (AWAY 1) or back to it, each band
# along the edge in turn one way and the other. The band at the edge starts (going away) or
# ends (coming back) at the side where the pins stand, ACROSS as the flops count it.
proc bands {entries away pins_across} {
  if {[llength $entries] == 0} {
    return {}
  }
  set rows {}
  foreach entry $entries {
    dict lappend rows [band_of $entry] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$away} {
    set keys [lreverse $keys]
  }
  set acrosses [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set pins_above [expr {$pins_across >= [lindex $acrosses [expr {[llength $acrosses] / 2}]]}]
  if {$away} {
    set ascending [expr {!$pins_above}]
  } else {
    set ascending [expr {([llength $keys] - 1) % 2 == 0 ? $pins_above : !$pins_above}]
  }
  set order {}
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$ascending} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 2]
    }
    set ascending [expr {!$ascending}]
  }
  return $order
}

# Middle of a port's pin
proc pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Outward direction of the die edge nearest to a point, as an angle
proc edge_normal {x y} {
  set die [$::block getDieArea]
  set pi [expr {acos(-1)}]
  set best ""
  foreach {gap normal} [list [expr {[$die xMax] - $x}] 0.0 [expr {$y - [$die yMin]}] [expr {-$pi / 2}] \
      [expr {$x - [$die xMin]}] $pi [expr {[$die yMax] - $y}] [expr {$pi / 2}]] {
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $normal]
    }
  }
  return [lindex $best 1]
}

# Scan flops by clock
set clock_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set clock_of $inst [clock_source [$inst findITerm CLK]]
  }
}

# Free scan ports, in index order: inputs that drive nothing, outputs tied low
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  if {[string match {scan_in\[*} $name] && [llength [$net getITerms]] == 0} {
    lappend free_inputs $name
  }
  if {[string match {scan_out\[*} $name] && [is_tied_low $net]} {
    lappend free_outputs $name
  }
}
set unchained [dict size [dict filter $clock_of script {flop clock} {expr {$clock ni [dict keys $scan_chains]}}]]
if {$unchained > 0} {
  error "scan: $unchained flops on clocks that no chain serves"
}

set free_inputs [lsort -dictionary $free_inputs]
set free_outputs [lsort -dictionary $free_outputs]
set chain_total 0
foreach {clock count} $scan_chains {
  incr chain_total $count
}
if {[llength $free_inputs] != $chain_total || [llength $free_outputs] != $chain_total} {
  error "scan: $chain_total chains set, but [llength $free_inputs] free scan inputs and [llength $free_outputs] free scan outputs"
}

set chain_file [open $report_dir/scan_chains.txt w]
set port_index 0
set stitched 0
foreach {clock count} $scan_chains {
  # The clock's chains, the middle of all their pins and the outward direction of their edge
  set chain_ports {}
  set sum_x 0.0
  set sum_y 0.0
  for {set chain 0} {$chain < $count} {incr chain} {
    set scan_in [lindex $free_inputs [expr {$port_index + $chain}]]
    set scan_out [lindex $free_outputs [expr {$port_index + $chain}]]
    lassign [pin_centre $scan_in] in_x in_y
    lassign [pin_centre $scan_out] out_x out_y
    lappend chain_ports [list $scan_in $scan_out [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]
    set sum_x [expr {$sum_x + ($in_x + $out_x) / 2}]
    set sum_y [expr {$sum_y + ($in_y + $out_y) / 2}]
  }
  incr port_index $count
  set normal [edge_normal [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set cos_n [expr {round(cos($normal))}]
  set sin_n [expr {round(sin($normal))}]

  # Coordinates against the edge: ACROSS runs along it (north on an east edge), DEPTH inward
  # from it. Chains in the order of their pins along the edge, the furthest across first.
  set chain_ports [lsort -real -decreasing -index 2 [lmap entry $chain_ports {
    lassign $entry scan_in scan_out x y
    list $scan_in $scan_out [expr {$y * $cos_n - $x * $sin_n}]
  }]]
  set flops {}
  dict for {flop flop_clock} $clock_of {
    if {$flop_clock eq $clock} {
      lassign [center $flop] x y
      lappend flops [list [expr {$y * $cos_n - $x * $sin_n}] [expr {-($x * $cos_n + $y * $sin_n)}] $flop]
    }
  }
  set flops [lsort -real -decreasing -index 0 $flops]
  set total [llength $flops]
  if {$total == 0} {
    error "scan: no flops on $clock"
  }
  if {($total + $count - 1) / $count > $max_chain_length} {
    error "scan: $total flops on $clock need more than $count chains of $max_chain_length"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    lassign [lindex $chain_ports $chain] scan_in scan_out pins_across
    set outward {}
    set inward {}
    foreach entry $strip {
      if {[band_of $entry] % 2 == 0} {
        lappend outward $entry
      } else {
        lappend inward $entry
      }
    }
    set order [concat [bands $outward 1 $pins_across] [bands $inward 0 $pins_across]]

    # Move a synchronizer's first stage away from the end
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [is_first_stage [lindex $order $end] $clock_of]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
    }

    set previous [$block findNet $scan_in]
    puts $chain_file "chain $scan_in $scan_out $clock [llength $order]"
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        regsub -all {[^A-Za-z0-9_]} "[$flop getName]_scan" _ scan_net_name
        set previous [odb::dbNet_create $block $scan_net_name]
        [$flop findITerm QN] connect $previous
      }
      puts $chain_file "  [$flop getName]"
      incr stitched
    }

    # The output port gets its own buffer in place of the tie
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    # Names without brackets, which the extracted parasitics would read as a
    # bus bit and lose
    regsub -all {\[|\]} $scan_out _ plain_name
    set port_net [odb::dbNet_create $block "${plain_name}net"]
    $port connect $port_net
    remove_unread $tied
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "${plain_name}buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set margin [um 2.0]
    set x [expr {min(max([$pin_box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
close $chain_file
puts "scan stitch: $stitched flops in $chain_total chains"

# Scan enable tree: a buffer at the middle of each square of loads, and again for the
# buffers, with a square four times as wide each level, until the port drives a few
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_net [$block findNet scan_en]
set square 10.0
set level 0
set tree {}
while {[llength [$enable_net getITerms]] > 12} {
  set groups {}
  foreach iterm [$enable_net getITerms] {
    lassign [center [$iterm getInst]] x y
    dict lappend groups "[expr {$x / [um $square]}] [expr {$y / [um $square]}]" $iterm
  }
  set index 0
  dict for {key loads} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    # A written netlist declares nets and cells in one name space, so the
    # buffer and its output net take different names
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $enable_buffer $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    incr index
  }
  puts "scan enable tree: level $level, $index buffers on squares of $square um"
  set square [expr {$square * 4}]
  incr level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
