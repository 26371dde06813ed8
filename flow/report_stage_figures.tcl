source $::env(FLOW_DIR)/stage_figures.tcl
read_db $::env(STAGE_DATABASE)
stage_figures $::env(LEVEL) [file rootname [file tail $::env(STAGE_DATABASE)]]
