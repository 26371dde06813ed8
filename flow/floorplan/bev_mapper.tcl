# outline
set core_height [expr {floor(($partition_height - 2 * $partition_core_margin) / $row_height) * $row_height}]
set core_width [expr {$cell_area / $utilization_target / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $partition_core_margin) / $partition_width_grid) * $partition_width_grid}]
utl::info FLW 24 [format "mapper width %.3f um (planned %.1f um)" $die_width $planned_width]

set margin $partition_core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $partition_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$partition_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# pins
source $::env(FLOW_DIR)/floorplan/partition_pins.tcl
