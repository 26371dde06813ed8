set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# root clock port of a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return [$driver getName]
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    utl::error FLW 60 "no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}

# first stages of synchronizers may not end a chain
proc first_stage {inst} {
  global sync_first_stage_patterns
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# chain order by location
# The flops of one clock are cut into equal groups by x, one a chain, and each group
# is walked in columns, up one column and down the next.
set column_width 5.0
set chains [dict create]
dict for {clock flops} $domains {
  set indices [lsearch -all -exact $scan_chain_clocks $clock]
  if {![llength $indices]} {
    utl::error FLW 61 "[llength $flops] flops on $clock, which has no scan chain"
  }
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set count [llength $indices]
  set total [llength $located]
  for {set k 0} {$k < $count} {incr k} {
    set group [lrange $located [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set walk {}
    foreach entry $group {
      lassign $entry inst x y
      set column [expr {int([um $x] / $column_width)}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend walk [list $inst $column $key]
    }
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -integer -index 1 $walk]
    set order {}
    foreach entry $walk {
      lappend order [lindex $entry 0]
    }
    for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [first_stage [lindex $order $i]]} {incr i -1} {}
    if {$i < 0} {
      utl::error FLW 62 "chain [lindex $indices $k] holds only synchronizer first stages"
    }
    set last [lindex $order $i]
    set order [concat [lreplace $order $i $i] [list $last]]
    dict set chains [lindex $indices $k] $order
  }
}

# single-input buffer instance of an iterm, else empty
proc buffer_of {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# stitch
set report [open $out_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %8s  %s" chain clock flops "first ... last"]
foreach k [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 63 "chain $k has no scan_in\[$k\] or scan_out\[$k\] port"
  }

  # tail: back from the output port through its buffers to the constant or the
  # partition that drives it now
  set tail_pin ""
  set tail_buffers {}
  set source [$scan_out getNet]
  while {$source ne "NULL"} {
    lassign [driver_of $source] kind driver
    if {$kind ne "inst" || [set buffer [buffer_of $driver]] eq ""} {
      break
    }
    lappend tail_buffers $buffer
    set tail_pin [$buffer findITerm A]
    set source [$tail_pin getNet]
  }

  # head: the chain that a partition already passes on, else the scan input after
  # its port buffer
  set head ""
  if {$source ne "NULL"} {
    lassign [driver_of $source] kind driver
    if {$kind eq "inst" && [[[$driver getInst] getMaster] isBlock]} {
      set head $source
    }
  }
  if {$head eq ""} {
    set head [$scan_in getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_in_$k"]
      $scan_in connect $head
    }
    while 1 {
      set loads {}
      foreach iterm [$head getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      # a scan input that feeds its own scan output keeps those buffers for the tail
      if {[llength $loads] != 1 || [set buffer [buffer_of [lindex $loads 0]]] eq "" || $buffer in $tail_buffers} {
        break
      }
      set head [net_of [$buffer findITerm Y] "scan_in_$k"]
    }
  }

  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_link_[$inst getName]"]
  }

  # the tail takes the place of the constant
  if {$tail_pin ne ""} {
    $tail_pin disconnect
    $tail_pin connect $previous
  } else {
    if {[$scan_out getNet] ne "NULL"} {
      $scan_out disconnect
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pass_buffer_cell 0]] "scan_out_buffer_$k"]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set tail [odb::dbNet_create $block "scan_out_$k"]
    [$buffer findITerm Y] connect $tail
    $scan_out connect $tail
  }

  # a constant that now drives nothing goes
  if {$source ne "NULL" && $source ne $head} {
    set loads 0
    foreach iterm [$source getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$source getBTerms]] == 0} {
      foreach iterm [$source getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          set used 0
          foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $source} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
      }
      odb::dbNet_destroy $source
    }
  }

  puts $report [format "%-6d %-10s %8d  %s ... %s" $k [lindex $scan_chain_clocks $k] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
global_connect
puts [exec cat $out_dir/reports/scan_chains.rpt]
