source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl

# Three rounds, each with one corner as sign-off times it. With both corners loaded,
# the port budgets count from a register that is 12 to 14 ps late at each corner.
# The slow round sizes for setup and writes its changes and its tight endpoints, the
# fast round applies them, repairs hold and routes, and the trim round swaps
# thresholds on what the hold buffers left short, which needs no routing.
set round $::env(ECO_ROUND)
set corner [dict get {size slow hold fast trim slow} $round]
set input [dict get {size route hold route trim eco_hold} $round]
set corners [list $corner]
open_corners $input
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer

# The port budgets take the register nearest the mean clock arrival when the SDC is
# read, so the parasitics come first. Loads set in the SDC need them read again.
read_spef -corner $corner $out_dir/$input.spef
read_clocked_constraints
read_spef -corner $corner $out_dir/$input.spef

set block [ord::get_db_block]
set report $out_dir/reports/eco.rpt
set patch $out_dir/reports/eco_sizing.tcl
set tight_ends $out_dir/reports/eco_tight_ends.txt
set slew_file $out_dir/reports/eco_slew_nets.txt
set slew_limit 320.0
set slew_margin 30.0
set slew_buffer BUFx6f_ASAP7_75t_SL

# a hold buffer costs about 20 ps at the slow corner
set hold_setup_reserve 40.0
set eco_setup_margin 10.0
set eco_hold_margin 8.0

if {$round eq "trim"} {
  report_corner_slacks $report "hold round routed and extracted, slow corner alone"
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization_max -sequence vt_swap
  report_corner_slacks $report "slow corner after threshold swaps"
  write_stage eco
  exit
}

if {[llength $top_blocks]} {
  source $::env(FLOW_DIR)/top/clock.tcl
  source $::env(FLOW_DIR)/top/clock_eco.tcl
}

if {$round eq "size"} {
  file delete $report
  report_corner_slacks $report "routed and extracted, slow corner alone"

  # the top's clock branches, balanced on the extracted wires (flow/top/clock_eco.tcl)
  # A resize outside an incremental routing window crashes the router's callback.
  global_route -start_incremental
  set clock_edits {}
  if {[llength $top_blocks]} {
    set clock_edits [clock_eco_balance $report]
    report_corner_slacks $report "slow corner after the clock branch edits"
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Sizing and threshold swaps only. Rebuffering on the routed database stopped with
  # RSZ-0074 where a net's global route missed a pin, and pin swaps would not carry over.
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization_max \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  report_corner_slacks $report "slow corner after sizing"

  set resized 0
  set stream [open $patch w]
  foreach command $clock_edits {
    puts $stream $command
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
      puts $stream [list replace_cell [$inst getName] $master]
      incr resized
    }
  }
  close $stream

  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_setup_reserve] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set stream [open $tight_ends w]
  puts $stream [join [lsort -unique $ends] \n]
  close $stream

  # Pins over the slew limit less a margin, whose drivers get a buffer in the hold
  # round. Their drivers are mostly flops or the widest cells of their kind.
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators -max_count 2000 -no_line_splits
  set log [utl::redirectStringEnd]
  set slew_nets {}
  foreach {all name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $log] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      utl::error FLW 75 "slew report names $name, which is no pin or port"
    }
    lappend slew_nets [get_full_name [get_nets -of_objects $pin]]
  }
  set slew_nets [lsort -unique $slew_nets]
  set stream [open $slew_file w]
  puts $stream [join $slew_nets \n]
  close $stream

  set stream [open $report a]
  puts $stream "cells resized $resized, endpoints within $hold_setup_reserve ps of setup [llength $ends], nets over [expr {$slew_limit - $slew_margin}] ps of slew [llength $slew_nets]"
  close $stream
  file_figures $level eco_size [list $patch $tight_ends $slew_file]
  exit
}

report_corner_slacks $report "routed and extracted, fast corner alone, before sizing"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
source $patch

# slew misses buffered at their driver
set units [[$block getTech] getDbUnitsPerMicron]
set stream [open $slew_file r]
set slew_nets [split [string trim [read $stream]] \n]
close $stream
set slew_buffers 0
foreach name $slew_nets {
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  insert_buffer -buffer_cell $slew_buffer -net $name -buffer_name eco_slew -net_name eco_slew_net \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  incr slew_buffers
}
set stream [open $report a]
puts $stream "slew buffers $slew_buffers"
close $stream

# tight setup endpoints get no hold buffer, since the slow corner is not loaded here
set stream [open $tight_ends r]
set tight [split [string trim [read $stream]] \n]
close $stream
foreach end $tight {
  if {$end eq ""} {
    continue
  }
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    set pin [get_ports -quiet $end]
  }
  if {[llength $pin]} {
    set_false_path -hold -to $pin
  }
}
# The top's session reads hold into the partitions better than flat timing of both
# levels (flow/settings/bev_fuser.tcl says why), so the top repairs it with more
# uncertainty than it signs off.
if {[llength $top_blocks]} {
  set partition_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $top_blocks} {
      lappend partition_clock_pins [get_pins [$inst getName]/clk]
    }
  }
  set_clock_uncertainty -hold $partition_hold_uncertainty $partition_clock_pins
}
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization_max
report_corner_slacks $report "fast corner after sizing and hold repair, before routing"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
# With no net touched the routing stands as it was. A detailed route of the whole top
# with nothing to do took 9 minutes and made and cleared violations on its way.
file delete $out_dir/reports/eco_drc.rpt
# The router also rips up neighbours of the changed nets, and on the top it once left
# an untouched clock net unconnected (DRT-0206) without naming it in the log. Every
# signal wire is then taken off and the whole level routed again on its guides.
if {$rerouted && [catch {detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-0206* $message]} {
    error $message
  }
  utl::warn FLW 76 "detailed route left a net unconnected, every signal net routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1
}
global_connect

set violations 0
if {[file exists $out_dir/reports/eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $out_dir/reports/eco_drc.rpt]]
}
set stream [open $report a]
puts $stream "nets routed again $rerouted, router violations $violations"
close $stream
if {$violations} {
  utl::error FLW 73 "$violations router violations after the ECO"
}
write_stage eco_hold
