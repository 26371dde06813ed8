source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners place
read_constraints
release_scan_enable
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
set report $out_dir/reports/cts.rpt
file delete $report

# SRAM clock pins stay off the tree builder's macro tree and are tapped after it
set sram_clock_pin clk
set sram_clocks {}
foreach inst [block_instances] {
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clocks $inst
  $iterm disconnect
}

# tree
# The obstruction-aware builder detours around the SRAM row and spread the bank's
# register arrivals over 65 ps; without it the spread was 27 ps.
set clock_buffers [lmap size {4 8 12f} {string cat BUFx$size _ASAP7_75t_$vt_primary}]
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
detailed_placement
# Parasitics are estimated only on propagated clock nets: an SRAM tap target taken before
# this read the mean register arrival as 110 ps, for 230.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# The tree's buffers are balanced by branch at SS, as the top's trunk is: pads ahead of the
# early level 2 and level 3 buffers, the last pad sized from the top's trim list and the
# branch buffer itself sized for the last few ps. The SRAM taps then get a branch of their
# own from the clk port, since on the root net they delayed the northern branches by
# about 30 ps (runs/clock-skew.rst).
set pad_cell BUFx4_ASAP7_75t_$vt_primary
set trim_cells {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_R
}
set branch_cells {
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
}
set pads_max 4

proc by_name {objects} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# buffers that a clock net drives
proc child_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [by_name $found]
}

# register clock pins below a clock net, by name; the tree builder's dummy loads drive none
proc registers_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return [lsort $found]
}

# rising clock edge at a pin in ps, midway between early and late, as the mean takes it
proc pin_latency {name {corner slow}} {
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  return [expr {[dict get $found clk $corner] * 1e12}]
}

proc mean_latency {pins {corner slow}} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_latency $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A swap or a new buffer drops the estimated parasitics of the nets at the cell, which are
# then estimated again; a whole estimate_parasitics took 4 s of timing a trial.
proc estimate_at {inst} {
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# the cell of inst that brings the mean of pins nearest goal
proc trim_cell {inst cells pins goal {slew_pins {}}} {
  set kept [[$inst getMaster] getName]
  set best ""
  foreach cell [concat [list [[$inst getMaster] getName]] $cells] {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_at $inst
    set miss [expr {abs([mean_latency $pins] - $goal)}]
    if {[max_slew $slew_pins] <= $::clock_slew_max && ($best eq "" || $miss < [lindex $best 0] - 0.05)} {
      set best [list $miss $cell]
    }
  }
  if {$best eq ""} {
    set best [list "" $kept]
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_at $inst
  return [lindex $best 0]
}

# the largest slew at the pins at SS, in ps
proc max_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  return $slew
}

# pads ahead of a branch buffer while its registers (pins) lie more than half a pad before
# goal, the last pad then sized, and the buffer itself
proc pad_branch {inst pins goal} {
  global pad_cell trim_cells branch_cells pads_max
  set latency [mean_latency $pins]
  set pad_delay 16.0
  set pad ""
  set count 0
  while {$goal - $latency > 0.5 * $pad_delay && $count < $pads_max} {
    set input [$inst findITerm A]
    set upstream [$input getNet]
    incr count
    set index 1
    while {[[ord::get_db_block] findInst clock_pad_[$inst getName]_$index] ne "NULL"} {
      incr index
    }
    set name clock_pad_[$inst getName]_$index
    set net [new_clock_net ${name}_net]
    lassign [$inst getLocation] x y
    $input disconnect
    $input connect $net
    set pad [new_clock_buffer $name $pad_cell $x $y $upstream $net]
    estimate_at $pad
    set padded [mean_latency $pins]
    set pad_delay [expr {$padded - $latency}]
    set latency $padded
  }
  if {$pad ne ""} {
    trim_cell $pad $trim_cells $pins $goal
  }
  set miss [trim_cell $inst $branch_cells $pins $goal]
  utl::info FLW 160 [format "branch %s: %d pads, %.1f ps from %.1f ps" [$inst getName] $count $miss $goal]
}

# the register tree's first buffer with more than one buffer below it, on the branch of the
# clk port's net with the most registers (the SRAM branch and a clock gate's have few)
proc tree_root {net} {
  set root ""
  set most 0
  foreach inst [child_buffers $net] {
    set count [llength [registers_below [[$inst findITerm Y] getNet]]]
    if {$count > $most} {
      set most $count
      set root $inst
    }
  }
  while {$root ne "" && [llength [set below [child_buffers [[$root findITerm Y] getNet]]]] == 1} {
    set root [lindex $below 0]
  }
  return $root
}

# level 2 buffers take the pads that all their level 3 branches need, level 3 the rest; a
# second pass, since each pad changes the load on the nets that the others share. A level 2
# buffer with no buffer below it is a branch of its own.
proc balance_branches {clk_net} {
  set root [tree_root $clk_net]
  if {$root eq ""} {
    return
  }
  set level2 {}
  set level3 [dict create]
  set pins [dict create]
  foreach upper [child_buffers [[$root findITerm Y] getNet]] {
    set lowers {}
    foreach lower [child_buffers [[$upper findITerm Y] getNet]] {
      set members [registers_below [[$lower findITerm Y] getNet]]
      if {[llength $members]} {
        lappend lowers $lower
        dict set pins [$lower getName] $members
      }
    }
    if {[llength $lowers]} {
      lappend level2 $upper
      dict set level3 [$upper getName] $lowers
    } elseif {[llength [set members [registers_below [[$upper findITerm Y] getNet]]]]} {
      dict set level3 [$upper getName] [list $upper]
      dict set pins [$upper getName] $members
    }
  }
  foreach pass {1 2} {
    set means [dict map {name members} $pins {mean_latency $members}]
    set goal [tcl::mathfunc::max {*}[dict values $means]]
    foreach upper $level2 {
      set latest [lindex [lsort -real -decreasing -index 1 [lmap lower [dict get $level3 [$upper getName]] {
        list $lower [dict get $means [$lower getName]]}]] 0 0]
      pad_branch $upper [dict get $pins [$latest getName]] $goal
    }
    dict for {upper lowers} $level3 {
      foreach lower $lowers {
        pad_branch $lower [dict get $pins [$lower getName]] $goal
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# SRAM clock branch
# A chain of buffers from the clk port toward the SRAM clock pins, and a tap beside each pin.
# The chain's length, then its buffers and each tap from the trim lists, bring each pin
# nearest 50 ps ahead of the mean register arrival, with slews at the taps and the SRAM pins
# no worse than clock_slew_max at SS. The SRAM inputs need 50 ps of hold by the typical-only
# view, and the read path gains the same time.
set sram_lead 50.0
set clock_slew_max 40.0
set chain_cell BUFx12f_ASAP7_75t_$vt_primary
set tap_cells {
  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_R
}
set chain_max 14

# a point moved sideways out of every macro and its halo, always the same way
proc clear_of_macros {x y} {
  global macro_halo
  set margin [dbu [expr {$macro_halo + 0.5}]]
  set way 0
  for {set step 0} {$step < 10} {incr step} {
    set moved 0
    foreach inst [by_name [block_instances]] {
      set box [$inst getBBox]
      if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
          $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        if {$way == 0} {
          set way [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
        }
        set x [expr {$way < 0 ? [$box xMin] - $margin : [$box xMax] + $margin}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc remove_sram_branch {} {
  set block [ord::get_db_block]
  foreach inst [by_name [$block getInsts]] {
    if {[string match sram_clock_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [by_name [$block getNets]] {
    if {[string match sram_clock_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# the chain of length stages and the taps; returns the SRAM clock pins
proc build_sram_branch {stages} {
  global sram_clocks sram_clock_pin chain_cell macro_halo
  remove_sram_branch
  set block [ord::get_db_block]
  set clk_net [[$block findBTerm clk] getNet]
  set port [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
  set sum_x 0
  set sum_y 0
  foreach inst $sram_clocks {
    set box [[$inst findITerm $sram_clock_pin] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set end_x [expr {$sum_x / [llength $sram_clocks]}]
  set end_y [expr {$sum_y / [llength $sram_clocks]}]
  set net $clk_net
  for {set i 0} {$i < $stages} {incr i} {
    set share [expr {$stages > 1 ? double($i) / ($stages - 1) : 0.0}]
    lassign [clear_of_macros [expr {round($port_x + $share * ($end_x - $port_x))}] \
      [expr {round($port_y + $share * ($end_y - $port_y))}]] x y
    set output [new_clock_net sram_clock_chain_${i}_net]
    new_clock_buffer sram_clock_chain_$i $chain_cell $x $y $net $output
    set net $output
  }
  set pins {}
  foreach inst $sram_clocks index [lsearch -all $sram_clocks *] {
    set sram_pin [$inst findITerm $sram_clock_pin]
    set box [$sram_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst_box [$inst getBBox]
    set side [expr {$pin_x - [$inst_box xMin] < [$inst_box xMax] - $pin_x ? -1 : 1}]
    set output [new_clock_net sram_clock_$index]
    new_clock_buffer sram_clock_tap_$index BUFx8_ASAP7_75t_L \
      [expr {$pin_x + $side * [dbu [expr {$macro_halo + 1.0}]]}] $pin_y $net $output
    $sram_pin connect $output
    lappend pins [$inst getName]/$sram_clock_pin
  }
  estimate_parasitics -placement
  return $pins
}

# the chain's length, then its buffers from the last (the first, on the clk port's net,
# stays as built) and each tap; returns the chain's length
proc tune_sram_branch {} {
  global sram_clocks sram_lead chain_max clock_slew_max trim_cells tap_cells
  set block [ord::get_db_block]
  set target [expr {[mean_clock_arrival clk slow] - $sram_lead}]
  set best {}
  for {set stages 1} {$stages <= $chain_max} {incr stages} {
    set pins [build_sram_branch $stages]
    set branch_pins [concat $pins [lmap index [lsearch -all $pins *] {string cat sram_clock_tap_$index /A}]]
    for {set index 1} {$index < $stages} {incr index} {
      lappend branch_pins sram_clock_chain_$index/A
    }
    set miss [expr {[mean_latency $pins] - $target}]
    set kept [expr {[max_slew $branch_pins] <= $clock_slew_max}]
    if {$kept && ($best eq "" || abs($miss) < abs([lindex $best 1]))} {
      set best [list $stages $miss]
    }
    if {$kept && $miss > 0} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 161 "no SRAM clock chain of up to $chain_max buffers keeps the slews under $clock_slew_max ps"
  }
  set stages [lindex $best 0]
  set pins [build_sram_branch $stages]
  set branch_pins [concat $pins [lmap index [lsearch -all $pins *] {string cat sram_clock_tap_$index /A}]]
  for {set index 1} {$index < $stages} {incr index} {
    lappend branch_pins sram_clock_chain_$index/A
  }
  for {set index [expr {$stages - 1}]} {$index >= 1} {incr index -1} {
    trim_cell [$block findInst sram_clock_chain_$index] [concat $trim_cells $tap_cells] $pins $target $branch_pins
  }
  foreach pin $pins index [lsearch -all $pins *] {
    trim_cell [$block findInst sram_clock_tap_$index] $tap_cells [list $pin] $target [list $pin]
  }
  return $stages
}

# The branch is built before the register tree is balanced, since its first buffer loads
# the clk port's net (5 ps on the registers), and tuned again after.
set sram_clocks [by_name $sram_clocks]
if {[llength $sram_clocks]} {
  tune_sram_branch
}
balance_branches [[$block findBTerm clk] getNet]
if {[llength $sram_clocks]} {
  set stages [tune_sram_branch]
  detailed_placement
  estimate_parasitics -placement
}

# constraints again once the tree is final, so that port budgets count from the register
# nearest the mean arrival
read_clocked_constraints
if {[llength $sram_clocks]} {
  set mean [mean_clock_arrival clk slow]
  set stream [open $report a]
  foreach inst $sram_clocks index [lsearch -all $sram_clocks *] {
    set name [$inst getName]/$sram_clock_pin
    set line [format "%-16s clock at %6.1f ps (midway), %5.1f ps ahead of the mean register arrival, chain of %d, tap %s" \
      [$inst getName] [pin_latency $name] [expr {$mean - [pin_latency $name]}] $stages \
      [[[$block findInst sram_clock_tap_$index] getMaster] getName]]
    puts $stream $line
    puts $line
  }
  close $stream
}
report_clock_tree $report clk
report_corner_slacks $report "tree built"

# repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -max_utilization $repair_utilization_max
# With both corners loaded, output budgets count from a register that is late at the
# fast corner, which overstates output hold. Output hold is repaired in the routed ECO,
# one corner a session.
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $hold_repair_margin -max_utilization $repair_utilization_max
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# checks
global_connect
check_constraints
check_macros $macro_halo
check_supply_pins

# reports
report_corner_slacks $report "repaired"
report_clock_tree $report clk
write_cell_report $out_dir/reports/cts_cells.rpt
puts [exec cat $out_dir/reports/cts_cells.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out_dir/reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out_dir/reports/cts_timing.rpt

write_stage cts
