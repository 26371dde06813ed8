source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
open_stage place_global
read_constraints
free_scan_enable
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer

# electrical repair
repair_tie_fanout -separation 1.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# setup repair
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -max_utilization $repair_utilization_max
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
set report $out_dir/reports/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_wns >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area
write_cell_report $out_dir/reports/place_cells.rpt
puts [exec cat $out_dir/reports/place_cells.rpt]
report_worst_slack -max -digits 1
report_wns
report_tns

write_stage place
