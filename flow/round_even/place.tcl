source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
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
check_placement -verbose
global_connect
check_supply_pins
check_macros $macro_halo

set moved 0
set displacement 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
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
