# a net never takes the name of an instance, which a Verilog netlist can't hold
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master_name x y input output} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 120 "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# latency of a rising clock edge at a pin in ps, midway between early and late
proc pin_latency {name corner} {
  set pin [sta::find_pin $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  utl::error FLW 121 "no clock arrival at $name at $corner"
}

# the clk arrival at a partition's boundary registers from its clk pin, in ps, as its views
# give it (flow/views.tcl): the registers that the top's buses and the neighbors' boundary
# registers talk to. The view's longest clock tree path lay about 37 ps beyond it in the
# bank, so a trunk balanced to that path clocked the top's registers that much late.
proc view_latency {master corner} {
  global view_latencies
  if {[info exists view_latencies($master,$corner)]} {
    return $view_latencies($master,$corner)
  }
  set file $::env(BLOCKS_DIR)/$master/$master.$corner.clock
  if {![file readable $file]} {
    utl::error FLW 122 "no clock file $file"
  }
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {![regexp -line {^boundary_mean ([-0-9.]+)$} $text -> value]} {
    utl::error FLW 123 "$file states no boundary_mean"
  }
  set view_latencies($master,$corner) $value
  return $view_latencies($master,$corner)
}

# mean clock latency of a branch: its registers' clock pins, or a partition's pin and
# the latency inside it
proc branch_latency {branch corner} {
  global branches
  sta::worst_slack_cmd max
  set kind [dict get $branches $branch kind]
  if {$kind eq "partition"} {
    set inst [dict get $branches $branch inst]
    return [expr {[pin_latency [$inst getName]/clk $corner] + [view_latency [[$inst getMaster] getName] $corner]}]
  }
  set sum 0.0
  set count 0
  foreach pin [dict get $branches $branch pins] {
    set sum [expr {$sum + [pin_latency $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc branch_latencies {corner} {
  global branches
  set found {}
  foreach branch [dict keys $branches] {
    dict set found $branch [branch_latency $branch $corner]
  }
  return $found
}

# one more buffer between the trunk and a branch's tap
proc pad_branch {branch} {
  global branches pad_cell tap_y row_height
  set tap [dict get $branches $branch tap]
  set input [$tap findITerm A]
  set upstream [$input getNet]
  set count [expr {[dict get $branches $branch pads] + 1}]
  dict set branches $branch pads $count
  set net [new_clock_net clk_pad_${branch}_$count]
  lassign [$tap getLocation] x y
  set y [expr {$tap_y - $row_height * (1 + $count % 3)}]
  $input disconnect
  $input connect $net
  set pad [new_buffer clk_pad_${branch}_$count $pad_cell [um $x] $y $upstream $net]
  dict lappend branches $branch pad_insts $pad
  return $pad
}

proc format_latencies {corner} {
  set latencies [branch_latencies $corner]
  return [format "%-6s %s" $corner [join [lmap {name latency} $latencies {format "%s %.1f" $name $latency}] ", "]]
}

# pad the early branches to the latest one at the slow corner; the last pad of each is
# sized to land nearest the target
proc balance_branches {} {
  global branches pads_max trim_cells tap_trim_cells
  set latencies [branch_latencies slow]
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  dict for {name latency} $latencies {
    set pad_delay 30.0
    while {$target - $latency > 0.5 * $pad_delay && [dict get $branches $name pads] < $pads_max} {
      pad_branch $name
      estimate_parasitics -placement
      set padded [branch_latency $name slow]
      set pad_delay [expr {$padded - $latency}]
      set latency $padded
    }
    if {[dict get $branches $name pads] >= $pads_max} {
      utl::warn FLW 133 "branch $name took the most pads, $pads_max, and may still be early"
    }
    set miss [expr {abs($target - $latency)}]
    set trims [list [dict get $branches $name tap] $tap_trim_cells]
    if {[dict get $branches $name pads]} {
      lappend trims [lindex [dict get $branches $name pad_insts] end] $trim_cells
    }
    foreach {inst cells} $trims {
      set best [list $miss [[$inst getMaster] getName]]
      foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set trial [branch_latency $name slow]
        if {abs($target - $trial) < [lindex $best 0]} {
          set best [list [expr {abs($target - $trial)}] $cell]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      set miss [lindex $best 0]
    }
    utl::info FLW 132 [format "branch %s: %d pads, %.1f ps from %.1f ps" $name [dict get $branches $name pads] \
      $miss $target]
  }
  estimate_parasitics -placement
}
