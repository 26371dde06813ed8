source $::env(FLOW_DIR)/open.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
open_stage place $corner

# write_timing_model counts the clock port's driving cell into every arc, so the views
# are written from a copy of the constraints without set_driving_cell.
set view_sdc $out_dir/abstract.sdc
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
read_constraints
estimate_parasitics -placement

set suffix [expr {$corner eq "slow" ? "" : ".$corner"}]
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/$level$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
