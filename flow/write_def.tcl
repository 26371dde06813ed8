source $::env(FLOW_DIR)/open.tcl
open_stage place
write_def $out_dir/place.def
