source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
open_stage scan
read_constraints
free_scan_enable
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer

# inputs
check_constraints 1
check_macros $macro_halo
check_supply_pins

# port buffers
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer_cell 0]

# global placement
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# checks
check_constraints
check_macros $macro_halo
check_supply_pins
report_wns
report_tns

write_stage place_global
