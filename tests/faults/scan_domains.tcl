# One flop swapped between the last clk chain and the hclk chain
source [file join [file dirname [info script]] lib.tcl]

set chains [read_chains]
set clk_index ""
set hclk_index ""
for {set index 0} {$index < [llength $chains]} {incr index} {
  set clock [dict get [lindex $chains $index] clock]
  if {$clock eq "clk"} {
    set clk_index $index
  } elseif {$clock eq "hclk"} {
    set hclk_index $index
  }
}
set clk_chain [lindex $chains $clk_index]
set hclk_chain [lindex $chains $hclk_index]
set clk_flop [lindex [dict get $clk_chain flops] 10]
set hclk_flop [lindex [dict get $hclk_chain flops] 10]
dict set clk_chain flops [lreplace [dict get $clk_chain flops] 10 10 $hclk_flop]
dict set hclk_chain flops [lreplace [dict get $hclk_chain flops] 10 10 $clk_flop]
lset chains $clk_index $clk_chain
lset chains $hclk_index $hclk_chain
restitch $chains
finish
