source $::env(FLOW_DIR)/open.tcl
set corner $::env(CORNER)

# The typical view serves the top's power and drop analysis, which run at the typical corner.
if {$corner eq "typical"} {
  source $platform_dir/liberty_suppressions.tcl
  foreach vt $vt_list {
    set name [dict get {L LVT R RVT SL SLVT} $vt]
    foreach lib [list AO_${name}_TT_nldm_211120.lib.gz INVBUF_${name}_TT_nldm_220122.lib.gz \
        OA_${name}_TT_nldm_211120.lib.gz SEQ_${name}_TT_nldm_220123.lib SIMPLE_${name}_TT_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$lib
    }
  }
  read_liberty $sram_lib
  foreach block $top_blocks {
    read_liberty $::env(BLOCKS_DIR)/$block/$block.typical.lib
  }
  read_db $out_dir/final.odb
  set_wire_estimates
} else {
  open_stage final $corner
}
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
