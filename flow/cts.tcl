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

# SRAM clock pins leave the clock net while the tree is built. The tree builder would
# otherwise put them on a macro tree of their own, clocked well before their registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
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

# Each SRAM clock pin gets a buffer of its own next to the pin, fed from the net that feeds
# the nearest leaf buffer. The buffer stands in for the leaf's stage, so the SRAM is clocked
# with the registers around it, and the long wire to a lone SRAM carries no SRAM load.
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set index 0
foreach {pin root} $sram_clocks {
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
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$sram_buffer getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock buffered from %s, leaf %.1f um away" [[$pin getInst] getName] [$feed getName] \
    [to_um $best_distance]]
  incr index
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
