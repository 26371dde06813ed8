source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
open_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/pdn/$pdn_grid.tcl
pdngen

# checks
check_supply_pins
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set failed [catch {check_power_grid -net $net -error_file $out_dir/reports/grid_$net.rpt} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed || ![regexp "All shapes on net $net are connected" $log] || [regexp {WARNING|ERROR} $log]} {
    utl::error FLW 40 "supply net $net does not reach every instance: $message"
  }
}

# signal pins must keep clear of the straps on their layer
set block [ord::get_db_block]
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set shorts 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {![dict exists $pin_boxes [$layer getName]]} {
        continue
      }
      set spacing [$layer getSpacing]
      set x0 [expr {[$wire xMin] - $spacing}]
      set y0 [expr {[$wire yMin] - $spacing}]
      set x1 [expr {[$wire xMax] + $spacing}]
      set y1 [expr {[$wire yMax] + $spacing}]
      foreach pin [dict get $pin_boxes [$layer getName]] {
        lassign $pin name px0 py0 px1 py1
        if {$px0 < $x1 && $x0 < $px1 && $py0 < $y1 && $y0 < $py1} {
          puts "pin $name touches a $net strap on [$layer getName]"
          incr shorts
        }
      }
    }
  }
}
if {$shorts} {
  utl::error FLW 41 "$shorts signal pins touch supply straps"
}

write_stage pdn
