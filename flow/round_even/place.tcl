source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/pin_access.tcl
source $::env(FLOW_DIR)/round_even/common.tcl
read_db $out_dir/eco_insert.odb
set block [eco_block]
set report $out_dir/reports/eco_place.rpt

# only the new cells move, and a pin left without an access point pads the new cells
# beside it (place_new_cells, flow/pin_access.tcl)
set new_cells [dict create]
foreach line [eco_read_list $eco_cells_file] {
  dict set new_cells [lindex $line 0] 1
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
file delete $report
set padded [place_new_cells $new_cells $report]

# slew and capacitance of the changed nets at the slow corner (eco_repair_changed_nets,
# flow/round_even/common.tcl)
read_libraries slow
read_clocked_constraints
set_wire_estimates
estimate_parasitics -placement
set changed [dict create]
foreach name [eco_read_list $eco_nets_file] {
  dict set changed $name 1
}
lassign [eco_repair_changed_nets $new_cells $changed $report] new_cells changed repaired
set stream [open $eco_route_nets_file w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
if {$repaired} {
  set padded [concat $padded [place_new_cells $new_cells $report]]
  estimate_parasitics -placement
}
set stream [open $report a]
puts $stream "after repair and legalisation: [changed_net_limits [dict keys $changed]]"
close $stream
set limit_misses [changed_net_misses [dict keys $changed] $eco_limit_margin]
if {[llength $limit_misses]} {
  utl::error FLW 224 "[llength $limit_misses] changed nets stay within $eco_limit_margin% of a slew or capacitance limit: [join $limit_misses {, }]"
}
check_placement -verbose
global_connect
check_supply_pins
check_macros $macro_halo

set moved 0
set displacement 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    continue
  }
  lassign [dict get $places $name] x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 != $x1 || $y0 != $y1} {
    if {![dict exists $new_cells $name]} {
      incr moved
    }
    set displacement [expr {max($displacement, (abs($x1 - $x0) + abs($y1 - $y0)) / double($units))}]
  }
}
set stream [open $report a]
puts $stream "new cells padded [llength $padded]"
puts $stream "unchanged cells moved $moved, largest displacement of a new cell [format %.2f $displacement] um"
close $stream
puts [exec cat $report]
if {$moved} {
  utl::error FLW 209 "$moved unchanged cells moved in legalisation"
}
write_stage eco_place
