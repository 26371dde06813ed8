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
estimate_parasitics -placement
read_clocked_constraints

# SRAM clock taps
# Each SRAM clock pin gets its own buffer on the tree net whose arrival puts the
# pin about 50 ps ahead of the mean register arrival. The SRAM inputs need 50 ps of
# hold by the typical-only view, and the read path gains the same time.
set sram_lead 50.0
set tap_buffer BUFx12f_ASAP7_75t_$vt_primary
set tap_buffer_delay 35.0
set block [ord::get_db_block]

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_parent {net} {
  set driver [tree_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set parent [[$driver findITerm A] getNet]
  return [expr {[tree_driver $parent] eq "" ? "" : $parent}]
}

proc tree_child {net x y} {
  set best ""
  set best_distance 1e12
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match sram_clock_tap* [$inst getName]] ||
        ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set child [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {[$child getSigType] eq "CLOCK" && $distance < $best_distance} {
      set best_distance $distance
      set best $child
    }
  }
  return $best
}

proc sram_clock_arrival {inst} {
  global sram_clock_pin
  estimate_parasitics -placement
  return [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
}

if {[llength $sram_clocks]} {
  set target [expr {[mean_clock_arrival clk slow] - $sram_lead}]
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [set driver [tree_driver $net]] ne ""} {
      lappend tree_nets [list $net $driver [get_property [get_pins [$driver getName]/Y] arrival_max_rise]]
    }
  }
  set index 0
  set taps {}
  foreach inst $sram_clocks {
    set sram_pin [$inst findITerm $sram_clock_pin]
    set box [$sram_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 1e9
    foreach candidate $tree_nets {
      lassign $candidate net driver arrival
      lassign [$driver getLocation] x y
      set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set cost [expr {abs($arrival + $tap_buffer_delay - $target) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    set net [lindex $best 0]
    set inst_box [$inst getBBox]
    set side [expr {$pin_x - [$inst_box xMin] < [$inst_box xMax] - $pin_x ? -1 : 1}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] sram_clock_tap_$index]
    $buffer setLocation [expr {$pin_x + $side * [dbu [expr {$macro_halo + 1.0}]]}] $pin_y
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block sram_clock_$index]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap_net
    $sram_pin connect $tap_net

    # one tree level up or down while the pin misses the target by more than 15 ps
    for {set step 0} {$step < 3} {incr step} {
      set error [expr {[sram_clock_arrival $inst] - $target}]
      if {abs($error) <= 15.0} {
        break
      }
      set next [expr {$error > 0 ? [tree_parent $net] : [tree_child $net $pin_x $pin_y]}]
      if {$next eq ""} {
        break
      }
      set net $next
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
    lappend taps [$net getName]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set stream [open $report a]
  foreach inst $sram_clocks tap_net $taps {
    set arrival [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
    set line [format "%-16s clock at %6.1f ps, %5.1f ps ahead of the mean register arrival, tapped from %s" \
      [$inst getName] $arrival [expr {$mean - $arrival}] $tap_net]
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
