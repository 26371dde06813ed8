source $::env(FLOW_DIR)/open.tcl
set corner $::env(CORNER)
open_stage final $corner
set views_dir $out_dir/views
file mkdir $views_dir

# write_timing_model counts the clock port's driving cell into every arc, so the views
# are written from a copy of the constraints without set_driving_cell.
set view_sdc $views_dir/$level.view.sdc
set source [open $::env(SDC_FILE) r]
set copy [open $view_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
  utl::warn FLW 90 "$::env(SDC_FILE) sets no driving cell"
}
set ::env(SDC_FILE) $view_sdc
set ::clock_tree_built 1
read_constraints
read_spef $out_dir/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/$level.$corner.lib
file copy -force $out_dir/final.spef $views_dir/$level.$corner.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  file copy -force $out_dir/final.v $views_dir/$level.v
  write_sdc -no_timestamp $views_dir/$level.sdc
}
