source $::env(FLOW_DIR)/open.tcl
set stage $::env(STAGE)
open_stage $stage

# Extraction drops the router's patches from the session's database, so it runs in a
# session of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
file_figures $level extract_$stage [list $out_dir/$stage.spef]
