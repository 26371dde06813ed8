source $::env(FLOW_DIR)/handoff_open.tcl
source $::env(FLOW_DIR)/port_slacks.tcl

open_final $::env(CORNER)
set ::clock_tree_built 1
read_constraints
write_port_slacks $::env(SLACK_FILE)
