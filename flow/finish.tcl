source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corners $::env(ROUTED_STAGE)
read_clocked_constraints
set report $out_dir/reports/final.rpt
file delete $report

# fill, each flavor next to its own
set filler_cells {}
foreach vt $vt_list {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supply_pins
check_macros $macro_halo

# final database
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $out_dir/final.odb
set figures [stage_figures $level final]
write_def $out_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/final.v

# parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}

# reports
report_corner_slacks $report "routed and extracted"
report_clock_tree $report clk
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set log [utl::redirectStringEnd]
set stream [open $report a]
puts -nonewline $stream $log
close $stream
puts -nonewline $log
write_cell_report $out_dir/reports/final_cells.rpt
puts [exec cat $out_dir/reports/final_cells.rpt]
set timing $out_dir/reports/final_timing.rpt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing.$corner
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $timing.$corner
}
file_figures $level final_spef [list $out_dir/final.spef]
puts $figures
