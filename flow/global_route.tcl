# The global route stage runs in two sessions, GLOBAL_ROUTE_STEP=repair, then
# GLOBAL_ROUTE_STEP=route.
# repair: a whole global route for the parasitics, repair of design rules, setup and
#   hold, each followed by detailed placement inside an incremental global route; the
#   placement is written to global_route_repaired.odb.
# route: in a new session, the access points of every pin from pin access of the whole
#   placement, then the whole global route whose guides the detailed route takes.
# The incremental global route runs pin access again on the cells that detailed
# placement moved or turned, and its result is not repeatable: two runs of the repair
# from the mapper's cts.odb gave the same placement, but clkbuf_leaf_49_pipe_clock,
# turned from R180 to MX, got another preferred access point on both pins. A whole
# route on the access points so written, in the same session or in a new one, then gave
# other guides, and the build another layout. Pin access of the whole placement in a
# new session gave the same access points, and the same guides, from either database
# (route_from_placement, flow/pin_access.tcl; `make check-negative-guides` tests it).
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/pin_access.tcl
set step $::env(GLOBAL_ROUTE_STEP)
if {$step ni {repair route}} {
  utl::error FLW 64 "GLOBAL_ROUTE_STEP is $step, not repair or route"
}
open_corners [expr {$step eq "repair" ? "cts" : "global_route_repaired"}]
read_clocked_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
set report $out_dir/reports/global_route.rpt
if {$step eq "repair"} {
  file delete $report
}

# capacity kept back on each layer for the detailed router
set layer_adjustments {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing stops with an error on any overflow, so a written database has none.
# Only a whole route prints the congestion table.
proc route_globally {args} {
  global report
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 61 "global routing failed: $message"
  }
  if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log -> horizontal vertical total]} {
    utl::error FLW 62 "no overflow total in the global router's report"
  }
  set stream [open $report a]
  puts $stream "overflow $total (horizontal $horizontal, vertical $vertical) after global_route $args"
  close $stream
  if {$total > 0} {
    utl::error FLW 63 "global routing left an overflow of $total"
  }
}

# With both corners loaded, output budgets count from a register that is late at the
# fast corner, which overstates output hold. Output hold is repaired in the routed ECO,
# one corner a session.
proc free_output_hold {} {
  set_false_path -hold -to [all_outputs]
}

if {$step eq "route"} {
  route_from_placement {route_globally -congestion_report_file $out_dir/reports/congestion.rpt -verbose}
  estimate_parasitics -global_routing
  free_output_hold

  # checks
  global_connect
  check_constraints
  check_supply_pins

  # reports
  report_corner_slacks $report "repaired"
  report_clock_tree $report clk
  write_cell_report $out_dir/reports/global_route_cells.rpt
  puts [exec cat $out_dir/reports/global_route_cells.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/reports/global_route_timing.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $out_dir/reports/global_route_timing.rpt

  write_stage global_route
} else {
  pin_access
  route_globally -congestion_report_file $out_dir/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corner_slacks $report "global route"

  # repair on global-route parasitics
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -max_utilization $repair_utilization_max
  free_output_hold
  repair_timing -hold -hold_margin $hold_repair_margin -max_utilization $repair_utilization_max
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  write_db $out_dir/global_route_repaired.odb
}
