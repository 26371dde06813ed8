source $::env(FLOW_DIR)/open.tcl
open_stage global_route
set report $out_dir/reports/route.rpt
file delete $report

# detailed route
# The layers are given again, because the router may otherwise patch above the
# partition's limit.
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
detailed_route -output_drc $out_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations 0
if {[file exists $out_dir/reports/route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $out_dir/reports/route_drc.rpt]]
}

# antennas
# The kit's technology LEF has no antenna rules, so this reports and repairs nothing.
utl::redirectStringBegin
set antenna_failed [catch {check_antennas -report_file $out_dir/reports/antennas.rpt} antenna_nets]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$antenna_failed} {
  utl::error FLW 70 "check_antennas failed: $antenna_nets"
}

set stream [open $report w]
puts $stream "router violations $violations"
puts $stream "antenna nets $antenna_nets"
close $stream
puts [exec cat $report]

write_stage route
