source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners route
read_clocked_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
set report $out_dir/reports/eco.rpt
file delete $report
foreach corner $corners {
  read_spef -corner $corner $out_dir/route.spef
}
report_corner_slacks $report "routed and extracted"

set failing 0
foreach corner $corners {
  set figures [corner_slacks $corner]
  if {[dict get $figures setup_worst] < 0 || [dict get $figures hold_worst] < 0} {
    set failing 1
  }
}
if {!$failing} {
  utl::info FLW 71 "routed timing is met at every corner, no change"
  write_stage eco
  exit
}

# repair on the extracted parasitics
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
# Setup is repaired by sizing and threshold swaps only: rebuffering on the routed
# database stopped with RSZ-0074 where a net's global route missed a pin.
global_route -start_incremental
repair_timing -setup -setup_margin 5.0 -max_utilization $repair_utilization_max \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5.0 -max_utilization $repair_utilization_max
detailed_placement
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
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1
global_connect

set violations 0
if {[file exists $out_dir/reports/eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $out_dir/reports/eco_drc.rpt]]
}
set stream [open $report a]
puts $stream "nets routed again $rerouted, router violations $violations"
close $stream
write_stage eco
