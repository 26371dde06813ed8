proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc block_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# signal pins of an instance whose centre misses the track grid of their layer
proc pins_off_track {inst} {
  set block [ord::get_db_block]
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpins [$mterm getMPins]
    if {![llength $mpins] || ![llength [[lindex $mpins 0] getGeometry]]} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      incr count
      continue
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin lines step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin lines step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {($centre - $origin) % $step} {
      incr count
    }
  }
  return $count
}

# macros: placed and fixed, inside the core, on the manufacturing grid, pins on
# tracks, apart
proc check_macros {halo} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set halo_dbu [dbu $halo]
  set errors 0
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr errors
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name at ([um $x], [um $y]) is off the manufacturing grid"
      incr errors
    }
    set off_track [pins_off_track $inst]
    if {$off_track} {
      puts "macro $name has $off_track signal pins off their routing tracks"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      # bodies must keep one halo apart, halos may touch
      if {[$a xMin] < [$b xMax] + $halo_dbu && [$b xMin] < [$a xMax] + $halo_dbu &&
          [$a yMin] < [$b yMax] + $halo_dbu && [$b yMin] < [$a yMax] + $halo_dbu} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap or break the halo"
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 10 "$errors illegal macro placements"
  }
  utl::info FLW 11 "[llength $macros] macros legal"
}

# every supply pin of every instance must sit on a supply net of its own kind
proc check_supply_pins {} {
  set errors 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$errors < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 12 "$errors unconnected supply pins"
  }
  utl::info FLW 13 "$pins supply pins connected"
}

# standard-cell area, taps and fill excluded
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# core area less macros and their halos, clipped to the core
proc free_core_area {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  set halo_dbu [dbu $halo]
  foreach inst [block_instances] {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set area [expr {$area - [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    }
  }
  return $area
}

# cell counts by threshold flavor, taps and fill excluded
proc cell_counts {} {
  set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      continue
    }
    set name [$master getName]
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[$master isSequential]} {
      dict incr counts flops
    }
  }
  return $counts
}

proc write_cell_report {file} {
  global level macro_halo
  set counts [cell_counts]
  set cells [dict get $counts cells]
  set area [standard_cell_area]
  set free [free_core_area $macro_halo]
  set stream [open $file w]
  puts $stream [format "%-16s %s" level $level]
  foreach key {cells flops clock_gates macros} {
    puts $stream [format "%-16s %d" $key [dict get $counts $key]]
  }
  foreach {key vt} {lvt L rvt R slvt SL} {
    puts $stream [format "%-16s %d" $key [dict get $counts $vt]]
  }
  puts $stream [format "%-16s %.1f%%" slvt_share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]]
  puts $stream [format "%-16s %.1f um2" cell_area $area]
  puts $stream [format "%-16s %.1f um2" free_area $free]
  puts $stream [format "%-16s %.1f%%" utilization [expr {100.0 * $area / $free}]]
  close $stream
}
