source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
read_physical_views
read_libraries
read_db $out_dir/place.odb
set block [ord::get_db_block]

# region outlines from the placed partitions
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set first [[$block findInst [lindex $partition_order 0 0]] getBBox]
set last [[$block findInst [lindex $partition_order end 0]] getBBox]
set partition_y [um [$first yMin]]
set east_x [expr {[um [$last xMax]] + $partition_channel_width}]
set regions [list \
  "west strip" [list 0 0 [um [$first xMin]] $die_height] \
  "south channel" [list [um [$first xMin]] 0 $east_x $partition_y] \
  "channels" [list [um [$first xMax]] $partition_y $east_x $die_height] \
  "east region" [list $east_x 0 $die_width $die_height]]

proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set dx [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set dy [expr {min($by1, $y1) - max($by0, $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# free area is the row area inside a region, because the rows stop at the macro halos and
# are missing in the blocked channels
set partition_boxes {}
foreach entry $partition_order {
  set box [[$block findInst [lindex $entry 0]] getBBox]
  lappend partition_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set stream [open $out_dir/reports/regions.rpt w]
puts $stream [format "%-14s %10s %10s %8s %7s" region cell_um2 free_um2 util cells]
set total_cells 0.0
set total_free 0.0
foreach {name outline} $regions {
  lassign $outline x0 y0 x1 y1
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + [overlap [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $x0 $y0 $x1 $y1]}]
  }
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count
    }
  }
  set total_cells [expr {$total_cells + $area}]
  set total_free [expr {$total_free + $free}]
  puts $stream [format "%-14s %10.1f %10.1f %7.1f%% %7d" $name $area $free \
    [expr {$free > 0 ? 100.0 * $area / $free : 0.0}] $count]
}
puts $stream [format "%-14s %10.1f %10.1f %7.1f%%" all $total_cells $total_free [expr {100.0 * $total_cells / $total_free}]]
close $stream
puts [exec cat $out_dir/reports/regions.rpt]

# functional timing, scan_en held low as in sign-off's func mode
set_wire_estimates
read_constraints
estimate_parasitics -placement
set report $out_dir/reports/place_timing_func.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts [exec head -3 $report]

# picture of the placed top, supply nets hidden
save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/$level.png
