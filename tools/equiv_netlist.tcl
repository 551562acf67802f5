# laypnr script: the netlist of a placed database (IN) for the equivalence proof (OUT). The
# scan outputs are taken off, as they are off the reference, and taps go since they hold no
# logic.

read_db $::env(IN)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(OUT)
