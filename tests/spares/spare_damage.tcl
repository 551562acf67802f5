# One fault of the spare islands on a copy of a level's database: FAULT missing removes an
# island's XOR, halo moves an island into the keep-out north of the capture memory, tall moves
# an island's upper row one row up, clock ties a spare flop's clock pin low, chain puts a spare
# flop at the head of the first scan chain (netlist and the chain list written to CHAINS_OUT)

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set island memories
set flop [$block findInst spare_${island}_flop0]
set low [$block findNet spare_${island}_low]
if {$flop eq "NULL" || $low eq "NULL"} {
  error "no island $island in $::env(IN)"
}

switch $::env(FAULT) {
  missing {
    set xor [$block findInst spare_${island}_xor0]
    $xor setDoNotTouch 0
    $low setDoNotTouch 0
    odb::dbInst_destroy $xor
    $low setDoNotTouch 1
  }
  halo {
    set sram [[$block findInst u_capture.u_ram.u_ram] getBBox]
    set island_box {}
    foreach inst [$block getInsts] {
      if {[string match spare_${island}_* [$inst getName]]} {
        set box [$inst getBBox]
        if {$island_box eq ""} {
          set island_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $island_box x0 y0 x1 y1
        set island_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
    lassign $island_box x0 y0 x1 y1
    set shift_x [expr {([$sram xMin] + [$sram xMax] - $x0 - $x1) / 2}]
    set shift_y [expr {[$sram yMax] + round(0.27 * $dbu) - $y0}]
    foreach inst [$block getInsts] {
      if {[string match spare_${island}_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
        $inst setPlacementStatus FIRM
      }
    }
  }
  tall {
    set bottom ""
    foreach inst [$block getInsts] {
      if {[string match spare_${island}_* [$inst getName]]} {
        set y [[$inst getBBox] yMin]
        set bottom [expr {$bottom eq "" ? $y : min($bottom, $y)}]
      }
    }
    foreach inst [$block getInsts] {
      if {[string match spare_${island}_* [$inst getName]] && [[$inst getBBox] yMin] > $bottom} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + round(0.27 * $dbu)}]
        $inst setPlacementStatus FIRM
      }
    }
  }
  clock {
    set clock [$flop findITerm CLK]
    $low setDoNotTouch 0
    $clock disconnect
    $clock connect $low
    $low setDoNotTouch 1
  }
  chain {
    set chains [file join [file dirname $::env(IN)] reports scan_chains.txt]
    set file [open $chains]
    set lines [split [read -nonewline $file] \n]
    close $file
    regexp {^chain (\S+) (\S+) (\S+) (\d+)$} [lindex $lines 0] -> scan_in scan_out clock count
    set first [$block findInst [string trim [lindex $lines 1]]]
    set scan_in_net [[$first findITerm SI] getNet]
    set shift_in [$flop findITerm SI]
    $low setDoNotTouch 0
    $shift_in disconnect
    $shift_in connect $scan_in_net
    $low setDoNotTouch 1
    [$first findITerm SI] disconnect
    set flop_output [[$flop findITerm QN] getNet]
    if {$flop_output eq "NULL"} {
      set flop_output [odb::dbNet_create $block spare_${island}_flop0_scan]
      [$flop findITerm QN] connect $flop_output
    }
    [$first findITerm SI] connect $flop_output
    set file [open $::env(CHAINS_OUT) w]
    puts $file "chain $scan_in $scan_out $clock [expr {$count + 1}]"
    puts $file "  [$flop getName]"
    puts $file [join [lrange $lines 1 end] \n]
    close $file
  }
  default {
    error "no such fault $::env(FAULT)"
  }
}
write_db $::env(OUT)
