set tech [ord::get_db_tech]
set edge_clearance 0.3

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc place_edge_pin {name side layer y} {
  global pin_length die_width
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set x [expr {$side eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_length $width]
}

# evenly spread picks from an ordered slot list
proc spread {slots count} {
  set total [llength $slots]
  if {$count > $total} {
    utl::error FLW 100 "$count pins for $total slots"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picked
}

# block pins that a net reaches through at most depth gates
proc block_targets {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend found $iterm
    } elseif {$depth > 0 && ![$master isSequential]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[block_targets [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# layer and centre y of a block pin on its instance's west edge, or nothing
proc west_edge_slot {iterm} {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  if {[$box xMin] != [[$inst getBBox] xMin]} {
    return {}
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [list [[$shape getTechLayer] getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}

# free slots on every second track of a layer, one track clear of pins already there
proc free_slots {layer low high used} {
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set slots {}
  set index 0
  foreach y [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
    set y [um $y]
    if {$y < $low || $y > $high} {
      continue
    }
    incr index
    if {$index % 2} {
      continue
    }
    set clear 1
    foreach taken $used {
      if {abs($taken - $y) < 1.5 * $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots [list $layer $y]
    }
  }
  return $slots
}

# west ports face the partition pin that their data enters
set placed [dict create]
set used_y [dict create M4 {} M6 {}]
set west_others {}
set bterms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend bterms [$bterm getName]
  }
}
set bterms [lsort -dictionary $bterms]
foreach name $bterms {
  if {![matches_any $name $west_ports]} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set slot {}
  if {$net ne "NULL"} {
    foreach target [block_targets $net 2] {
      set slot [west_edge_slot $target]
      if {[llength $slot]} {
        break
      }
    }
  }
  if {[llength $slot] && [lindex $slot 1] ni [dict get $used_y [lindex $slot 0]]} {
    lassign $slot layer y
    place_edge_pin $name west $layer $y
    dict lappend used_y $layer $y
    dict set placed $name 1
  } else {
    lappend west_others $name
  }
}
utl::info FLW 101 "[dict size $placed] west ports face partition pins"

# other west ports: globals in the south channel, the register port above it
set south_group {}
set middle_group {}
foreach name $west_others {
  if {[matches_any $name $west_south_ports]} {
    lappend south_group $name
  } else {
    lappend middle_group $name
  }
}
set die_height [um [[$block getDieArea] dy]]
set groups [list \
  $south_group [free_slots M4 $edge_clearance [expr {$partition_y - $edge_clearance}] [dict get $used_y M4]] \
  $middle_group [free_slots M4 $partition_y [expr {$die_height - $edge_clearance}] [dict get $used_y M4]]]
foreach {names slots} $groups {
  foreach name $names slot [spread $slots [llength $names]] {
    place_edge_pin $name west {*}$slot
    dict set placed $name 1
  }
}

# east ports in order up the east edge
set east {}
foreach name $bterms {
  if {[matches_any $name $east_ports]} {
    lappend east $name
  }
}
set slots [free_slots M4 $edge_clearance [expr {$die_height - $edge_clearance}] {}]
foreach name $east slot [spread $slots [llength $east]] {
  place_edge_pin $name east {*}$slot
  dict set placed $name 1
}

# south ports at the middle of the south edge on M5
set m5 [$tech findLayer M5]
set m5_width [um [$m5 getWidth]]
set m5_grid [[$block findTrackGrid $m5] getGridX]
set target [expr {$die_width / 2}]
foreach name $bterms {
  if {![matches_any $name $south_ports]} {
    continue
  }
  set best {}
  foreach track $m5_grid {
    set track [um $track]
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  place_pin -pin_name $name -layer M5 -location [list $best [expr {$pin_length / 2}]] \
    -pin_size [list $m5_width $pin_length]
  dict set placed $name 1
  set target [expr {$best + 2 * [um [$m5 getPitch]]}]
}

set missing {}
foreach name $bterms {
  if {![dict exists $placed $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 102 "[llength $missing] ports have no side: [lrange $missing 0 9]"
}
utl::info FLW 103 "[dict size $placed] top ports placed"
