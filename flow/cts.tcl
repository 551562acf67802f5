# Clock tree, then timing repair against it: setup at SS, hold at SS and FF in both modes

set stage_corners {slow fast}
set stage_modes {func shift}
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

# Hold repair may use the kit's delay cells, which give the delay of several buffers in the
# area of one or two
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Clock wires are estimated on M5, where the tree is routed, and not at the platform's
# average for clocks, which is 2.7 times as resistive
set_wire_rc -clock -layer M5

# Every port that switches gets a buffer of its own at the pin
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# The functional mode holds the scan enable, which hides its tree's slew from repair, so the
# tree is repaired once with the hold lifted
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_constraints

# Each SRAM's clock gate leaves the clock net while the tree is built, since the tree builder
# would hang the gates on the root net and clock the SRAMs well before their registers
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: clock pin driven by [$gate getName], not by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend sram_gates $pin $gate [$gate_clock getNet]
  $gate_clock disconnect
}

# A tree of strong LVT buffers keeps the insertion delay short. The skew stays bounded, since
# every port register's offset from the mean comes out of its port budget. At the top the tree
# builder takes each partition's insertion delay from its timing view, and so reaches the
# partition's clock pin that much ahead of the top's own registers.
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_skew 10
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_buffers -no_inverters -max_skew $clock_skew

# Nets of the tree below a root net that drive registers, found through the tree's buffers.
# A net that drives only clock gates is no leaf: the root net feeds the gates, and an SRAM
# hung there was clocked 110 ps before the registers.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if {$master in $::clock_buffers && $output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend pending [$output getNet]
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM's clock gate moves next to the macro's clock pin and is fed from the net that
# feeds the nearest leaf buffer, so that it stands in for the leaf's stage. The gate is
# resized for the 25 fF pin to a strong LVT gate, whose delay at SS and FF is that of the
# leaf's BUFx12f, so the SRAM is clocked with the registers around it and the gate's clock
# comes early by the gate's own delay. Clock gates are otherwise kept from the optimizer.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach {pin gate root} $sram_gates {
  lassign [centre [$pin getBBox]] x y
  set best ""
  foreach leaf [leaf_nets $root] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [centre [$driver getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  $gate swapMaster $sram_gate_master
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation [expr {$x - [$sram_gate_master getWidth] / 2}] $y
  $gate setPlacementStatus PLACED
  puts [format "%s clocked through %s from %s, leaf %.1f um away" [[$pin getInst] getName] [$gate getName] \
    [$feed getName] [to_um $best_distance]]
}
detailed_placement
check_supplies

estimate_parasitics -placement
report_clock_tree $report_dir/$stage.clock_built.rpt

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Partitions' registers onto the top's flops, on the placement's estimate
if {[llength $blocks] > 0} {
  balance_partition_clocks placement [lindex $clock_buffers 0]
}

# Setup with room for the routes and for crosstalk, which no timer here computes, then hold at both corners with a margin for flat timing
# at the top, where a partition's hold reads a few ps worse than alone
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
check_placement -verbose

check_supplies
write_stage

estimate_parasitics -placement
stage_summary [report_clock_tree $report_dir/$stage.clock.rpt]
