# Every edit goes into the patch that the hold round applies, so that both rounds make
# the same change. A net that an edit touches has no parasitics until that round routes it.

# a clock net or cell that the tree stage held is released for an edit and held again
proc clock_eco_release {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

proc clock_eco_hold {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# the pad or tap cell that drives a cell's input A, or "" where the driver is no pad
proc clock_eco_upstream_pad {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match clk_pad_* [$driver getName]] || [string match clk_sram_pad_* [$driver getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# the pads ahead of a tap, nearest the trunk first
proc clock_eco_pads {tap} {
  set pads {}
  set inst [[ord::get_db_block] findInst $tap]
  while {[set pad [clock_eco_upstream_pad $inst]] ne ""} {
    set pads [linsert $pads 0 $pad]
    set inst $pad
  }
  return $pads
}

# remove the pad nearest the tap: the taps behind it take its input net
proc clock_eco_remove_pad {name} {
  set block [ord::get_db_block]
  set pad [$block findInst $name]
  if {$pad eq "NULL"} {
    utl::error FLW 140 "no clock pad $name"
  }
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  clock_eco_release [list $input $output $pad]
  foreach iterm $loads {
    clock_eco_release [list [$iterm getInst]]
    $iterm disconnect
    $iterm connect $input
    clock_eco_hold [list [$iterm getInst]]
  }
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  clock_eco_hold [list $input]
}

# add a pad ahead of the given cells (a tap, or the SRAM taps), fed from their input net
proc clock_eco_add_pad {name master x y loads} {
  set block [ord::get_db_block]
  set first [$block findInst [lindex $loads 0]]
  set input [[$first findITerm A] getNet]
  set output [new_clock_net $name]
  clock_eco_release [list $input]
  foreach load $loads {
    set inst [$block findInst $load]
    clock_eco_release [list $inst]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $output
    clock_eco_hold [list $inst]
  }
  set pad [new_buffer $name $master $x $y $input $output]
  # global_connect skips a held cell, so the pad's supply pins are connected here
  foreach iterm [$pad getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set supply [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      if {$supply eq "NULL"} {
        utl::error FLW 144 "no $type net for the clock pad $name"
      }
      $iterm connect $supply
    }
  }
  clock_eco_hold [list $input $output $pad]
}

proc clock_eco_size {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 141 "no clock cell $name"
  }
  clock_eco_release [list $inst]
  $inst swapMaster [[ord::get_db] findMaster $master]
  clock_eco_hold [list $inst]
}

# the sinks below a clock net, through the tree's buffers
proc clock_eco_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
        && [string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_eco_sinks [$output getNet]]
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc clock_eco_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_latency $pin slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# slow-corner latency of a branch: a partition's pin and the latency inside it to its
# boundary registers, or the mean of the sinks below the tap(s)
proc clock_eco_latency {branch} {
  global clock_eco_branches
  sta::worst_slack_cmd max
  set kind [dict get $clock_eco_branches $branch kind]
  if {$kind eq "partition"} {
    set inst [[ord::get_db_block] findInst $branch]
    return [expr {[pin_latency $branch/clk slow] + [view_latency [[$inst getMaster] getName] slow]}]
  }
  set pins {}
  foreach tap [dict get $clock_eco_branches $branch taps] {
    lappend pins {*}[clock_eco_sinks [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]]
  }
  return [clock_eco_mean $pins]
}

# edit, record and return the new latency
proc clock_eco_apply {command} {
  global clock_eco_patch
  uplevel #0 $command
  lappend clock_eco_patch $command
}

# the branches by their taps: one for each partition and register group, and the camera
# SRAMs' taps together
proc clock_eco_find_branches {} {
  set branches [dict create]
  set sram_taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_tap_(.+)$} $name -> branch]} {
      set sinks [clock_eco_sinks [[$inst findITerm Y] getNet]]
      set kind registers
      foreach sink $sinks {
        if {[regexp {^(u_mapper|u_bank\d)/clk$} $sink -> partition]} {
          set kind partition
          set branch $partition
        }
      }
      dict set branches $branch [dict create kind $kind taps [list $name]]
    } elseif {[regexp {^clk_sram_\d+$} $name]} {
      lappend sram_taps $name
    }
  }
  if {[llength $sram_taps]} {
    dict set branches sram [dict create kind sram taps [lsort -dictionary $sram_taps]]
  }
  return $branches
}

proc clock_eco_balance {report} {
  global clock_eco_branches clock_eco_patch pads_max trim_cells tap_trim_cells pad_cell
  global sram_clock_lead sram_clock_cell tap_y row_height
  set clock_eco_patch {}
  set clock_eco_branches [clock_eco_find_branches]
  set partitions [dict keys [dict filter $clock_eco_branches script {name branch} {
    expr {[dict get $branch kind] eq "partition"}
  }]]
  if {![llength $partitions]} {
    utl::error FLW 142 "no partition branch found on the clock trunk"
  }
  set before [dict create]
  dict for {name branch} $clock_eco_branches {
    dict set before $name [clock_eco_latency $name]
  }
  set sum 0.0
  foreach name $partitions {
    set sum [expr {$sum + [dict get $before $name]}]
  }
  set mean [expr {$sum / [llength $partitions]}]

  set stream [open $report a]
  puts $stream "# clock branches on extracted wires, slow corner: partitions' mean [format %.1f $mean] ps"
  dict for {name branch} $clock_eco_branches {
    set kind [dict get $branch kind]
    set target [expr {$kind eq "sram" ? $mean - $sram_clock_lead : $mean}]
    set taps [dict get $branch taps]
    set latency [dict get $before $name]
    set pads [clock_eco_pads [lindex $taps 0]]
    set pad_delay 40.0
    set added 0
    # too late: take off the pads nearest the taps
    while {$latency - $target > 0.5 * $pad_delay && [llength $pads]} {
      set pad [lindex $pads end]
      clock_eco_apply [list clock_eco_remove_pad [$pad getName]]
      set pads [lrange $pads 0 end-1]
      set removed [clock_eco_latency $name]
      set pad_delay [expr {$latency - $removed}]
      set latency $removed
    }
    # too early: another pad ahead of the taps
    while {$target - $latency > 0.5 * $pad_delay && [llength $pads] < $pads_max} {
      set first [[ord::get_db_block] findInst [lindex $taps 0]]
      lassign [$first getLocation] x y
      set pad_name clk_pad_eco_${name}_[incr added]
      set master [expr {$kind eq "sram" ? $sram_clock_cell : $pad_cell}]
      set pad_y [expr {$kind eq "sram" ? [um $y] : $tap_y - $row_height * (1 + ([llength $pads] + 1) % 3)}]
      clock_eco_apply [list clock_eco_add_pad $pad_name $master [um $x] $pad_y $taps]
      lappend pads [[ord::get_db_block] findInst $pad_name]
      set padded [clock_eco_latency $name]
      set pad_delay [expr {$padded - $latency}]
      set latency $padded
    }
    # size the last pad, and a register or partition tap, to land nearest the target
    set trims {}
    if {[llength $pads]} {
      lappend trims [[lindex $pads end] getName] $trim_cells
    }
    if {$kind ne "sram"} {
      lappend trims [lindex $taps 0] $tap_trim_cells
    }
    foreach {inst cells} $trims {
      set original [[[[ord::get_db_block] findInst $inst] getMaster] getName]
      set best [list [expr {abs($target - $latency)}] $original]
      foreach cell $cells {
        clock_eco_size $inst $cell
        set trial [clock_eco_latency $name]
        if {abs($target - $trial) < [lindex $best 0] - 0.5} {
          set best [list [expr {abs($target - $trial)}] $cell]
        }
      }
      clock_eco_size $inst [lindex $best 1]
      if {[lindex $best 1] ne $original} {
        lappend clock_eco_patch [list clock_eco_size $inst [lindex $best 1]]
      }
      set latency [clock_eco_latency $name]
    }
    set line [format "%-10s %-9s %6.1f ps -> %6.1f ps, target %6.1f ps, %d pads" $name $kind \
      [dict get $before $name] $latency $target [llength $pads]]
    puts $stream $line
    utl::info FLW 143 $line
  }
  puts $stream "# after the edits, partitions' pins moved by the trunk's load:"
  dict for {name branch} $clock_eco_branches {
    puts $stream [format "%-10s %6.1f ps" $name [clock_eco_latency $name]]
  }
  close $stream
  return $clock_eco_patch
}
