# Setup and hold slack at the registers that the ECO feeds, on a routed top with its own
# extraction, at the grade of SDC; the same session serves release 2.2's top for comparison

set stage_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow common.tcl]

read_spef [file rootname $::env(IN)].spef
read_constraints

set registers {
  {u_regs.adapt_en[*]$_SDFFE_PP0P_}
  {u_regs.adapt_en_change[*]$_SDFF_PP0_}
  {u_regs.sticky[15]$_SDFF_PP0_}
  {u_handshake.response_data[4]$_DFFE_PP_}
  {u_ahb.ahb_hrdata[0]$_DFFE_PP_}
  spare_registers_flop0
}
foreach pattern $registers {
  foreach pin [get_pins -quiet "$pattern/D"] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "endpoint %-42s setup_ps %8s hold_ps %8s" [get_full_name $pin] \
      [expr {$setup eq "INF" || $setup > 1e6 ? "none" : [format %.1f $setup]}] \
      [expr {$hold eq "INF" || $hold > 1e6 ? "none" : [format %.1f $hold]}]]
  }
}
