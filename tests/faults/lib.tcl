# Shared by the fault scripts. Each reads a clean database (IN) and its chain list (CHAINS),
# damages a copy, and leaves it in OUT, with its chain list and any changed copy of the flow
# settings (FLOW_DIR) in FAULT_DIR.

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fault_dir $::env(FAULT_DIR)

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# First instance whose name, without escapes, matches a pattern
proc find_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc read_chains {} {
  set file [open $::env(CHAINS)]
  set chains {}
  foreach line [split [read -nonewline $file] \n] {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> scan_in scan_out clock count]} {
      lappend chains [dict create scan_in $scan_in scan_out $scan_out clock $clock flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> flop]} {
      set chain [lindex $chains end]
      dict lappend chain flops $flop
      lset chains end $chain
    } else {
      error "chain list line not understood: $line"
    }
  }
  close $file
  return $chains
}

proc write_chains {chains} {
  set file [open [file join $::fault_dir scan_chains.txt] w]
  foreach chain $chains {
    puts $file "chain [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain clock] [llength [dict get $chain flops]]"
    foreach flop [dict get $chain flops] {
      puts $file "  $flop"
    }
  }
  close $file
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Shift data through the chains in their listed order, as the scan stitch connects them
proc restitch {chains} {
  foreach chain $chains {
    set previous [[$::block findBTerm [dict get $chain scan_in]] getNet]
    foreach name [dict get $chain flops] {
      set flop [$::block findInst $name]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The scan output's buffers now take the last flop
    set net [[$::block findBTerm [dict get $chain scan_out]] getNet]
    while 1 {
      set input [[[driver_of $net] getInst] findITerm A]
      set net [$input getNet]
      if {[regexp {^(SDF|DFF)} [[[[driver_of $net] getInst] getMaster] getName]]} {
        $input disconnect
        $input connect $previous
        break
      }
    }
  }
  write_chains $chains
}

# A copy of the flow settings in FAULT_DIR, which the check then reads in their place
proc copy_settings {} {
  set flow [file join $::fault_dir flow]
  file delete -force $flow
  file copy $::env(FLOW_DIR) $flow
  return $flow
}

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_text {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

proc finish {} {
  set chains [file join $::fault_dir scan_chains.txt]
  if {![file exists $chains]} {
    file copy $::env(CHAINS) $chains
  }
  write_db $::env(OUT)
}
