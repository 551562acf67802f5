# One fault of the SRAM clock gates on a copy of a level's database from the clock tree on:
# FAULT far moves the capture memory's gate 40 um away, bypass clocks that memory straight
# from its gate's feed, test takes the gate's test pin off the scan enable, inverted puts an
# inverter between the test pin and its scan enable net

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set sram [$block findInst u_capture.u_ram.u_ram]
set pin [$sram findITerm clk]
set gate [[[$pin getNet] getFirstOutput] getInst]

switch $::env(FAULT) {
  far {
    set location [$gate getLocation]
    $gate setLocation [expr {[lindex $location 0] + 40 * $dbu}] [lindex $location 1]
  }
  bypass {
    set feed [[$gate findITerm CLK] getNet]
    $pin disconnect
    $pin connect $feed
  }
  test {
    set test [$gate findITerm SE]
    set enable [[$gate findITerm ENA] getNet]
    $test disconnect
    $test connect $enable
  }
  inverted {
    set test [$gate findITerm SE]
    set enable [$test getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] fault_scan_en_inverter]
    set inverted [odb::dbNet_create $block fault_scan_en_inverted]
    [$inverter findITerm A] connect $enable
    [$inverter findITerm Y] connect $inverted
    $test disconnect
    $test connect $inverted
    $inverter setLocation {*}[$gate getLocation]
    $inverter setPlacementStatus PLACED
  }
  default {
    error "no such fault $::env(FAULT)"
  }
}
write_db $::env(OUT)
