# Release 2.2.1 on the routed top of release 2.2: a loop-back relock with RELOCK_STOP set clears
# the adaptation enables and sets ADAPT_STOP. Every cell comes from the spare islands beside the
# register file (registers, north_2 and ahb); every other net that the edits join was found in
# the netlist of release 2.2 by the query written next to it.

# Lookups
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[instance $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return [$net getName]
}

proc driver {net_name} {
  foreach iterm [[$::block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  error "net $net_name has no driving cell"
}

proc master_of {inst_name} {
  return [[[instance $inst_name] getMaster] getName]
}

# A spare of an island, which must still be free: its output on no net
proc spare {island cell} {
  set name spare_${island}_$cell
  set inst [instance $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "spare $name is already used"
    }
  }
  return $name
}

proc wire {inst_name pin net_name} {
  lappend ::eco_connections [list $inst_name $pin $net_name]
}

# Registers of the change
set relock_flag {u_lpbk_framer.sts_relock$_SDFF_PP0_}
set adapt_stop {u_regs.sticky[15]$_SDFF_PP0_}
set read_bit_4 {u_handshake.response_data[4]$_DFFE_PP_}
set write_bit_4 {u_handshake.dst_request[4]$_DFFE_PP_}
for {set bit 0} {$bit < 4} {incr bit} {
  set enable($bit) "u_regs.adapt_en\[$bit\]\$_SDFFE_PP0P_"
  set change($bit) "u_regs.adapt_en_change\[$bit\]\$_SDFF_PP0_"
}

# Next states of release 2.2, taken from the D pin of each register
for {set bit 0} {$bit < 4} {incr bit} {
  set enable_next($bit) [pin_net $enable($bit) D]
}
set adapt_stop_next [pin_net $adapt_stop D]

# Each change flag's next state leaves its gate beside the register file and reaches the flop
# through buffers. The selection is put in at the gate, so that the buffers still drive the long
# wire to the flop.
for {set bit 0} {$bit < 4} {incr bit} {
  set net [pin_net $change($bit) D]
  set load [list $change($bit) D]
  lassign [driver $net] cell pin
  while {[regexp {^(BUF|HB)} [master_of $cell]]} {
    set load [list $cell A]
    set net [pin_net $cell A]
    lassign [driver $net] cell pin
  }
  set change_next($bit) $net
  set change_load($bit) $load
}

# The enable registers' next state is an AO32 of two selects: A1 holds the register (rst_n high,
# no CTRL write), B2 loads the write data (rst_n high, a CTRL write); A1 is an AND2 of rst_n (A)
# with the inverted CTRL write
lassign [driver $enable_next(0)] enable_gate
if {![string match AO32* [master_of $enable_gate]]} {
  error "ADAPT_EN\[0\]'s next state comes from [master_of $enable_gate], not an AO32"
}
set hold_select [pin_net $enable_gate A1]
set load_select [pin_net $enable_gate B2]
lassign [driver $hold_select] hold_gate
if {![string match AND2* [master_of $hold_gate]]} {
  error "the hold select comes from [master_of $hold_gate], not an AND2"
}
set reset_n [pin_net $hold_gate A]

# Each enable's value: the inverter on its register's QN
for {set bit 0} {$bit < 4} {incr bit} {
  set enable_value($bit) ""
  foreach iterm [[$block findNet [pin_net $enable($bit) QN]] getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set enable_value($bit) [[[$iterm getInst] findITerm Y] getNet]
      set enable_value($bit) [$enable_value($bit) getName]
      break
    }
  }
  if {$enable_value($bit) eq ""} {
    error "no inverter on ADAPT_EN\[$bit\]'s QN"
  }
}

# CTRL's address select (low when the address is CTRL) is the net beside each enable's QN in
# one OR group of that bit's read multiplexer; all four bits must give the same net
set ctrl_select_n ""
for {set bit 0} {$bit < 4} {incr bit} {
  set qn [pin_net $enable($bit) QN]
  foreach iterm [[$block findNet $qn] getITerms] {
    set inst [$iterm getInst]
    if {![string match OA* [[$inst getMaster] getName]]} {
      continue
    }
    set group [string index [[$iterm getMTerm] getName] 0]
    foreach other [$inst getITerms] {
      set pin [[$other getMTerm] getName]
      if {[string index $pin 0] eq $group && [$other getNet] ne "NULL" && [[$other getNet] getName] ne $qn} {
        set select [[$other getNet] getName]
        if {$ctrl_select_n ne "" && $ctrl_select_n ne $select} {
          error "ADAPT_EN\[$bit\] is read through $select, bit 0 through $ctrl_select_n"
        }
        set ctrl_select_n $select
      }
    }
  }
}
if {$ctrl_select_n eq ""} {
  error "no read multiplexer found for ADAPT_EN"
}

# Read data bit 4 enters its response register through an AO32 (A1, the value; A2 and A3, the
# load). A1's inverter takes the inverted value from an AO32 whose B pins force it high on a
# write. B1 is the write flag's register through an inverter and a buffer, so that register's
# QN is the flag's inverse.
lassign [driver [pin_net $read_bit_4 D]] read_gate
set read_value [pin_net $read_gate A1]
lassign [driver $read_value] read_inverter
set read_value_n [pin_net $read_inverter A]
lassign [driver $read_value_n] read_mux
set write_buffer [lindex [driver [pin_net $read_mux B1]] 0]
set write_inverter [lindex [driver [pin_net $write_buffer A]] 0]
if {![string match BUF* [master_of $write_buffer]] || ![string match INV* [master_of $write_inverter]]} {
  error "the read data's write term comes through [master_of $write_buffer] and [master_of $write_inverter]"
}
set write_n [pin_net $write_inverter A]

# RELOCK_STOP register, on the clock leaf of ADAPT_EN[0]; it holds RELOCK_STOP, so QN is its
# inverse. Its next state is 1 in reset, the write data on a CTRL write, and else its value.
set flop [spare registers flop0]
wire $flop CLK [pin_net $enable(0) CLK]
wire $flop D eco_relock_stop_next
wire $flop QN eco_relock_stop_n
set gate [spare registers aoi0]
wire $gate A1 $hold_select
wire $gate A2 eco_relock_stop_n
wire $gate B1 $load_select
wire $gate B2 [pin_net $write_bit_4 QN]
wire $gate Y eco_relock_stop_next

# Stop: the relock while RELOCK_STOP is set, outside reset, in both polarities. rst_n reaches the
# register file late in the cycle, so the loads in north_2 get each polarity through a buffer of
# their own rather than from the small gates in registers.
set gate [spare registers nor0]
wire $gate A [pin_net $relock_flag QN]
wire $gate B eco_relock_stop_n
wire $gate Y eco_relock_while_set
set gate [spare registers nand0]
wire $gate A eco_relock_while_set
wire $gate B $reset_n
wire $gate Y eco_stop_n
set gate [spare registers inv0]
wire $gate A eco_stop_n
wire $gate Y eco_stop
foreach {island net} {registers eco_stop_n north_2 eco_stop} {
  set gate [spare $island buf0]
  wire $gate A $net
  wire $gate Y ${net}_north_2
}

# ADAPT_EN: each next state held low in a stop cycle
for {set bit 0} {$bit < 4} {incr bit} {
  set gate [spare north_2 nand$bit]
  wire $gate A $enable_next($bit)
  wire $gate B eco_stop_n_north_2
  wire $gate Y eco_adapt_en_next_n\[$bit\]
  set gate [spare north_2 nor$bit]
  wire $gate A eco_adapt_en_next_n\[$bit\]
  wire $gate B eco_adapt_en_next_n\[$bit\]
  wire $gate Y eco_adapt_en_next\[$bit\]
  wire $enable($bit) D eco_adapt_en_next\[$bit\]
}

# Change flags: in a stop cycle, the enables that were set. Flags 0 and 1 select with an AOI22
# and restore the polarity after it; flags 2 and 3, whose buffers stand beside registers, take
# the inverse of the old next state from a NAND2 and select with an OAI22 on the enable's QN.
foreach bit {0 1} cell {0 1} {
  set gate [spare north_2 aoi$cell]
  wire $gate A1 eco_stop_north_2
  wire $gate A2 $enable_value($bit)
  wire $gate B1 eco_stop_n_north_2
  wire $gate B2 $change_next($bit)
  wire $gate Y eco_adapt_en_change_next_n\[$bit\]
  set gate [spare north_2 inv$cell]
  wire $gate A eco_adapt_en_change_next_n\[$bit\]
  wire $gate Y eco_adapt_en_change_next\[$bit\]
  wire {*}$change_load($bit) eco_adapt_en_change_next\[$bit\]
}
foreach bit {2 3} cell {0 1} {
  set gate [spare registers nand[expr {$cell + 2}]]
  wire $gate A $change_next($bit)
  wire $gate B $change_next($bit)
  wire $gate Y eco_adapt_en_change_old_n\[$bit\]
  set gate [spare registers oai$cell]
  wire $gate A1 eco_stop_n
  wire $gate A2 [pin_net $enable($bit) QN]
  wire $gate B1 eco_stop
  wire $gate B2 eco_adapt_en_change_old_n\[$bit\]
  wire $gate Y eco_adapt_en_change_next\[$bit\]
  wire {*}$change_load($bit) eco_adapt_en_change_next\[$bit\]
}

# Flag 1's first buffer stands about 80 um away, beyond what a spare inverter drives in time,
# so a spare buffer of the same island takes over that wire
set gate [spare north_2 buf1]
wire $gate A eco_adapt_en_change_next\[1\]
wire $gate Y eco_adapt_en_change_next_far\[1\]
wire {*}$change_load(1) eco_adapt_en_change_next_far\[1\]

# ADAPT_STOP: set in a stop cycle if any enable would be set after it without the stop
set gate [spare registers nor1]
wire $gate A $enable_next(0)
wire $gate B $enable_next(1)
wire $gate Y eco_enables_next_clear_01
set gate [spare registers nor2]
wire $gate A $enable_next(2)
wire $gate B $enable_next(3)
wire $gate Y eco_enables_next_clear_23
set gate [spare registers nand1]
wire $gate A eco_enables_next_clear_01
wire $gate B eco_enables_next_clear_23
wire $gate Y eco_enables_next_any
set gate [spare registers aoi1]
wire $gate A1 eco_stop
wire $gate A2 eco_enables_next_any
wire $gate B1 $adapt_stop_next
wire $gate B2 $adapt_stop_next
wire $gate Y eco_adapt_stop_next_n
set gate [spare registers inv1]
wire $gate A eco_adapt_stop_next_n
wire $gate Y eco_adapt_stop_next
wire $adapt_stop D eco_adapt_stop_next

# Read data bit 4: RELOCK_STOP on a CTRL read
set gate [spare ahb nor0]
wire $gate A $ctrl_select_n
wire $gate B eco_relock_stop_n
wire $gate Y eco_ctrl_relock_stop
set gate [spare ahb nand0]
wire $gate A eco_ctrl_relock_stop
wire $gate B $write_n
wire $gate Y eco_read_relock_stop_n
set gate [spare ahb nand1]
wire $gate A $read_value_n
wire $gate B eco_read_relock_stop_n
wire $gate Y eco_read_data_4
wire $read_gate A1 eco_read_data_4

# Revision 3: bit 0 from its tie-low to the tie-high of the ahb island
set revision_tie {u_ahb.u_revision.g_bit[0].g_low.u_tie}
set revision_net [pin_net $revision_tie L]
set tie [spare ahb tiehi0]
wire $tie H eco_revision_0
foreach iterm [[$block findNet $revision_net] getITerms] {
  if {[$iterm isInputSignal]} {
    wire [[$iterm getInst] getName] [[$iterm getMTerm] getName] eco_revision_0
  }
}

puts "eco: [llength $eco_connections] connections; rst_n $reset_n, hold $hold_select, load $load_select,\
  CTRL select $ctrl_select_n, read value $read_value_n, write $write_n"
