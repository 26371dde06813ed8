# outline
# The width follows the synthesized area at the target utilization, with the SRAM row
# and its halos taken out, and never drops below what the SRAM row needs.
set core_height [expr {floor(($partition_height - 2 * $partition_core_margin) / $row_height) * $row_height}]
set blocked [expr {4 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set area_width [expr {($cell_area / $utilization_target + $blocked) / $core_height}]
set lane_minimum [expr {2 * $macro_halo + 4.0}]
set row_width [expr {2 * $station_strip_width + 4 * $sram_width + $sram_pair_gap + 2 * $lane_minimum}]
set core_width [expr {max($area_width, $row_width)}]
set die_width [expr {ceil(($core_width + 2 * $partition_core_margin) / $partition_width_grid) * $partition_width_grid}]
utl::info FLW 21 [format "bank width %.3f um (planned %.1f um, area alone %.1f um)" \
  $die_width $planned_width [expr {$area_width + 2 * $partition_core_margin}]]

set margin $partition_core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $partition_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$partition_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM row
# West to east: station strip, S0 (pins east), lane group 0, S1 (pins west), S2 (pins
# east), lane group 1, S3 (pins west), station strip. Each lane group faces the pins
# of the two SRAMs that it reads.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set lane_width [expr {($core_x1 - $core_x0 - 2 * $station_strip_width - 4 * $sram_width - $sram_pair_gap) / 2}]
set column_x [list \
  [expr {$core_x0 + $station_strip_width}] \
  [expr {$core_x0 + $station_strip_width + $sram_width + $lane_width}] \
  [expr {$core_x0 + $station_strip_width + 2 * $sram_width + $lane_width + $sram_pair_gap}] \
  [expr {$core_x0 + $station_strip_width + 3 * $sram_width + 2 * $lane_width + $sram_pair_gap}]]

set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != [llength $sram_columns]} {
  utl::error FLW 22 "[llength $srams] SRAMs in the netlist, [llength $sram_columns] columns planned"
}
foreach column $sram_columns x $column_x {
  lassign $column pattern orient
  set matches [get_cells -filter "ref_name == $sram_master" $pattern]
  if {[llength $matches] != 1} {
    utl::error FLW 23 "SRAM pattern $pattern matches [llength $matches] instances"
  }
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  place_macro -macro_name [get_full_name $matches] -location [list $x $sram_row_y] -orientation $orient -exact
}

# halos as hard blockages, so that global placement leaves them free too
foreach inst [block_instances] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins
source $::env(FLOW_DIR)/floorplan/partition_pins.tcl
