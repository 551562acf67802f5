# Scan swap: every plain flop becomes SDFHx1 with its enable on scan_en. Both have only QN,
# so the function is unchanged. Scan inputs are joined when the chains are stitched.

set scan_enable [$block findNet scan_en]
set scan_flop [[ord::get_db] findMaster $scan_master]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_flop $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
