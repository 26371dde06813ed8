set level $::env(LEVEL)
set work_dir $::env(WORK_DIR)
source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/partition.tcl
source $::env(FLOW_DIR)/settings/$level.tcl
file mkdir $work_dir

read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  utl::error CHK 1 "$::env(ODB) holds [$block getName], not $level"
}

# netlist for the simulation, without taps and fill
write_verilog $work_dir/$level.v

# chains of the partitions that this level instantiates
set partition_chains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [dict exists $partition_chains $master] || [string match fakeram* $master]} {
    continue
  }
  set file [file join [file dirname $work_dir] $master scan_chains.txt]
  if {![file exists $file]} {
    utl::error CHK 2 "no chain list $file for partition $master"
  }
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} {
      lassign $line k length inverts
      dict set partition_chains $master $k [list $length $inverts]
    }
  }
  close $stream
}

# chain elements that a net reaches, through buffers and inverters
# Each element is {kind object inverted}: a scan flop at its SI pin, a partition at its
# scan_in pin, or the level's own scan_out port.
proc successors {net scan_out} {
  global scan_flop_cell
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
      lappend found [list port $scan_out $inverted]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq $scan_flop_cell && $pin eq "SI"} {
        lappend found [list flop $iterm $inverted]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
        lappend found [list partition $iterm $inverted]
      } elseif {[string match BUF* [$master getName]] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* [$master getName]] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# walk each chain from scan_in[k] to scan_out[k]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    incr flop_count
  }
}
set chains {}
for {set k 0} {$k < [llength $scan_chain_clocks]} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error CHK 3 "chain $k has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  set length 0
  set inverts 0
  set steps 0
  while 1 {
    set next [successors $net $scan_out]
    if {[llength $next] != 1} {
      utl::error CHK 4 "chain $k forks or stops after $steps elements ([llength $next] successors)"
    }
    lassign [lindex $next 0] kind object inverted
    set inverts [expr {$inverts ^ $inverted}]
    if {$kind eq "port"} {
      break
    }
    if {[incr steps] > $flop_count + 64} {
      utl::error CHK 5 "chain $k loops"
    }
    set inst [$object getInst]
    if {$kind eq "flop"} {
      # SDFHx1 has only QN, so every flop inverts
      incr length
      set inverts [expr {!$inverts}]
      set net [[$inst findITerm QN] getNet]
    } else {
      set master [[$inst getMaster] getName]
      regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> index
      if {![dict exists $partition_chains $master $index]} {
        utl::error CHK 6 "partition $master has no chain $index in its chain list"
      }
      lassign [dict get $partition_chains $master $index] inner_length inner_inverts
      incr length $inner_length
      set inverts [expr {$inverts ^ $inner_inverts}]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
  }
  if {$length == 0} {
    utl::error CHK 7 "chain $k holds no flop"
  }
  lappend chains [list $k $length $inverts]
  utl::info CHK 8 "chain $k: $length flops, [expr {$inverts ? "inverting" : "not inverting"}]"
}

# chain list, and the testbench's view of the level
set stream [open $work_dir/scan_chains.txt w]
foreach chain $chains {
  puts $stream $chain
}
close $stream

set clock_ports {}
foreach clock [lsort -unique $scan_chain_clocks] {
  lappend clock_ports ".$clock\(shift_clock\)"
}
set stream [open $work_dir/scan_chains_pkg.sv w]
puts $stream "`define SCAN_LEVEL $level"
puts $stream "`define SCAN_CLOCKS [join $clock_ports {, }]"
puts $stream "package scan_chains_pkg;"
puts $stream "  localparam int CHAINS = [llength $chains];"
foreach {name column} {length 1 inverts 2} {
  puts $stream "  function automatic int chain_$name\(int k\);"
  puts $stream "    case (k)"
  foreach chain $chains {
    puts $stream "      [lindex $chain 0]: return [lindex $chain $column];"
  }
  puts $stream "      default: return 0;"
  puts $stream "    endcase"
  puts $stream "  endfunction"
}
puts $stream "endpackage"
close $stream
