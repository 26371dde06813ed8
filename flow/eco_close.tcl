source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners eco
read_clocked_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
set report $out_dir/reports/eco_close.rpt
file delete $report
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}
report_corner_slacks $report "first round, extracted"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc db_inst_of {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc db_net_of {pin} {
  return [sta::sta_to_db_net [get_nets -of_objects $pin]]
}

# ends of setup paths within the margin, worst first
proc failing_setup_paths {margin} {
  return [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# slew and capacitance misses
repair_design -slew_margin 10 -cap_margin 10

# Sign-off read setup up to 7 ps worse than this session after the first round,
# so the moves below aim at a 10 ps margin.
set close_margin 10.0
set stream [open $report a]

# launching flops of failing paths to SLVT
# The scan flops are barred from repair, which therefore never swaps their threshold.
# Paths are collected before any edit, since an edit invalidates them.
set swapped {}
set starts {}
foreach path [failing_setup_paths $close_margin] {
  lappend starts [get_full_name [get_property $path startpoint]]
}
foreach start [lsort -unique $starts] {
  if {![llength [get_ports -quiet $start]]} {
    lappend swapped [db_inst_of [get_pins $start]]
  }
}
set swapped_names {}
foreach inst $swapped {
  if {[regsub {^(SDFH.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] {\1SL} fast_name]} {
    $inst swapMaster [[ord::get_db] findMaster $fast_name]
    lappend swapped_names [$inst getName]
  }
}
puts $stream "launching flops swapped to SLVT [llength $swapped_names]: [lsort $swapped_names]"

# A weak driver with a long wire on a failing path gets a buffer at its output,
# and a net with a wide fanout sheds its loads with slack behind a buffer of their own.
set slew_limit 90.0
set slack_spare 60.0
set fanout_wide 12
set drive_buffer BUFx4f_ASAP7_75t_SL
set units [[$block getTech] getDbUnitsPerMicron]
set seen {}
set moves {}
# Path ends are read whole before any slack query, which can free them.
set path_pins {}
foreach path [failing_setup_paths $close_margin] {
  foreach point [get_property $path points] {
    lappend path_pins [get_full_name [get_property $point pin]]
  }
}
foreach pin_name $path_pins {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin] || [get_property $pin direction] ne "output"} {
    continue
  }
  set net [db_net_of $pin]
  if {$net eq "NULL" || [$net getName] in $seen || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  lappend seen [$net getName]
  set driver [db_inst_of $pin]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] >= $fanout_wide} {
    set spare {}
    set x 0
    set y 0
    foreach iterm $loads {
      set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[get_property [get_pins $load_name] slack_max] > $slack_spare} {
        lappend spare $load_name
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
    }
    if {[llength $spare] >= 2} {
      set count [llength $spare]
      lappend moves [list split [$net getName] [[$driver getMaster] getName] $spare \
        [expr {double($x) / $count / $units}] [expr {double($y) / $count / $units}] [llength $loads]]
    }
  } elseif {[get_property $pin slew_max] > $slew_limit} {
    lassign [$driver getLocation] driver_x driver_y
    lappend moves [list drive [$net getName] [[$driver getMaster] getName] {} \
      [expr {double($driver_x) / $units}] [expr {double($driver_y) / $units}] [llength $loads]]
  }
}

foreach move $moves {
  lassign $move kind net_name master spare x y fanout
  if {$kind eq "split"} {
    insert_buffer -buffer_cell $drive_buffer -net $net_name -load_pins $spare \
      -buffer_name eco_split -net_name eco_split -location [list $x $y]
    puts $stream "split $net_name of $master: [llength $spare] of $fanout loads behind a buffer"
  } else {
    insert_buffer -buffer_cell $drive_buffer -net $net_name \
      -buffer_name eco_drive -net_name eco_drive -location [list $x $y]
    puts $stream "buffered $net_name at $master, fanout $fanout"
  }
}
close $stream

# sizing, threshold and pin swaps
# Rebuffering on the routed database stopped with RSZ-0074 where a net's global
# route missed a pin, so the buffers above are placed by hand.
repair_timing -setup -setup_margin $close_margin -max_utilization $repair_utilization_max \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5.0 -max_utilization $repair_utilization_max

# hold at the ports
# Port budgets count from the mean register arrival, which a session with both corners
# puts later at the fast corner than sign-off's own: sign-off read rfill_in paths 15 ps
# worse, so paths from ports keep 20 ps of hold.
set port_hold_margin 20.0
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend port_inputs $port
  }
}
# a buffer at D costs every setup path into that flop
set hold_setup_reserve 40.0
set hold_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -from $port_inputs -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $port_hold_margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  if {[llength $ends] > 600} {
    utl::error FLW 74 "[llength $ends] port paths short of hold in one pass"
  }
  set patched 0
  foreach end $ends {
    if {[llength [get_ports -quiet $end]] || [get_property [get_pins $end] slack_max] < $hold_setup_reserve} {
      continue
    }
    set inst [db_inst_of [get_pins $end]]
    lassign [$inst getLocation] end_x end_y
    insert_buffer -buffer_cell [lindex $hold_buffer_cell 0] -net [get_full_name [get_nets -of_objects [get_pins $end]]] \
      -load_pins $end -buffer_name eco_hold -net_name eco_hold \
      -location [list [expr {double($end_x) / $units}] [expr {double($end_y) / $units}]]
    incr patched
  }
  incr hold_buffers $patched
  if {!$patched} {
    break
  }
}
set stream [open $report a]
puts $stream "hold buffers on port paths $hold_buffers"
close $stream

detailed_placement
check_placement -verbose

# threshold mix
set counts [cell_counts]
set slvt_share [expr {double([dict get $counts SL]) / [dict get $counts cells]}]
set stream [open $report a]
puts $stream [format "cells %d, SLVT %.1f%%" [dict get $counts cells] [expr {100 * $slvt_share}]]
close $stream
if {$slvt_share > $slvt_share_max} {
  utl::error FLW 72 [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}

# wires of every net whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
report_corner_slacks $report "second round before routing, new nets without parasitics"
detailed_route -output_drc $out_dir/reports/eco_close_drc.rpt -verbose 1
global_connect

set violations 0
if {[file exists $out_dir/reports/eco_close_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $out_dir/reports/eco_close_drc.rpt]]
}
set stream [open $report a]
puts $stream "nets routed again $rerouted, router violations $violations"
close $stream
if {$violations} {
  utl::error FLW 73 "$violations router violations after the second round"
}
write_stage eco_close
