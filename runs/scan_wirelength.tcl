# Scan wire of a routed level: the chain list beside its database, and for each chain the
# Manhattan length from its scan input pin through its flops in order to its scan output pin
# (the scan path as placed), and the routed length of the nets that feed its flops' scan
# inputs and its scan output port (whole nets: SDFHx1 shifts from QN, which also drives the
# flop's functional loads). Run by the router with IN set to a final .odb; CHAINS may name
# the chain list.

set database $::env(IN)
set chain_file [file join [file dirname $database] reports scan_chains.txt]
if {[info exists ::env(CHAINS)]} {
  set chain_file $::env(CHAINS)
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_point {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
    error "no pin of port $name"
  }
  return [centre [[lindex [$port getBPins] 0] getBBox]]
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no routing"
  }
  return [$wire getLength]
}

set file [open $chain_file]
set chains {}
foreach line [split [read -nonewline $file] \n] {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> scan_in scan_out clock count]} {
    lappend chains [list $scan_in $scan_out $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set last [lindex $chains end]
    lset chains end 3 [concat [lindex $last 3] [list $name]]
  } else {
    error "line of $chain_file not understood: '$line'"
  }
}
close $file
if {[llength $chains] == 0} {
  error "$chain_file lists no chain"
}

set total_path 0.0
set total_routed 0
foreach chain $chains {
  lassign $chain scan_in scan_out clock names
  set points [list [pin_point $scan_in]]
  set routed 0
  foreach name $names {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "$name of chain $scan_in is not in $database"
    }
    lappend points [centre [$inst getBBox]]
    incr routed [routed_length [[$inst findITerm SI] getNet]]
  }
  lappend points [pin_point $scan_out]
  set port_net [[$block findBTerm $scan_out] getNet]
  incr routed [routed_length $port_net]
  set path 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set path [expr {$path + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  puts [format "scan wire %s (%s, %d flops): path %.0f um, routed nets %.0f um" $scan_in $clock [llength $names] \
    [expr {$path / $dbu}] [expr {double($routed) / $dbu}]]
  set total_path [expr {$total_path + $path}]
  incr total_routed $routed
}
puts [format "scan wire total: %d chains, path %.0f um, routed nets %.0f um" [llength $chains] \
  [expr {$total_path / $dbu}] [expr {double($total_routed) / $dbu}]]
