source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl

read_physical_views
read_libraries
read_verilog $out_dir/synth.v
link_design $level
read_constraints
check_constraints

# area with the scan flops that replace every flop
set block [ord::get_db_block]
set flop_master [[ord::get_db] findMaster $flop_cell]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set flops [llength [get_cells -filter "ref_name == $flop_cell" *]]
set scan_growth [expr {$flops * ([$scan_master getWidth] - [$flop_master getWidth]) * [$scan_master getHeight] / 1.0e6}]
set cell_area [expr {[standard_cell_area] + $scan_growth}]
utl::info FLW 20 [format "standard cells %.1f um2 with %d scan flops (%.1f um2 of growth)" $cell_area $flops $scan_growth]

# outline, macros and pins
source $::env(FLOW_DIR)/floorplan/$level.tcl

check_macros $macro_halo

# taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# report
set core [$block getCoreArea]
set die [$block getDieArea]
set free_area [free_core_area $macro_halo]
set stream [open $out_dir/reports/floorplan.rpt w]
puts $stream [format "die             %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts $stream [format "core            %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
puts $stream [format "free core area  %.1f um2" $free_area]
puts $stream [format "cell area       %.1f um2 (scan flops included)" $cell_area]
puts $stream [format "utilization     %.1f%%" [expr {100.0 * $cell_area / $free_area}]]
puts $stream [format "macros          %d" [llength [block_instances]]]
close $stream
puts [exec cat $out_dir/reports/floorplan.rpt]

write_stage floorplan
