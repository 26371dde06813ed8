set die [$block getDieArea]
set die_width [um [$die dx]]
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_x0 [um [$core xMin]]

# supply straps that pins must keep clear of, the offset giving the first strap's centre
proc strap_bands {strap origin extent clearance} {
  set width [dict get $strap width]
  set pitch [dict get $strap pitch]
  set bands {}
  for {set start [expr {$origin + [dict get $strap offset] - $width / 2}]} {$start < $extent} {set start [expr {$start + $pitch}]} {
    lappend bands [list [expr {$start - $clearance}] \
      [expr {$start + 2 * $width + [dict get $strap spacing] + $clearance}]]
  }
  return $bands
}

proc clear_of {position half_width bands} {
  foreach band $bands {
    if {$position + $half_width > [lindex $band 0] && $position - $half_width < [lindex $band 1]} {
      return 0
    }
  }
  return 1
}

proc track_slots {layer low high step bands} {
  set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  set half_width [expr {[um [[[ord::get_db_tech] findLayer $layer] getWidth]] / 2}]
  set slots {}
  set index 0
  foreach y $grid {
    set y [um $y]
    if {$y < $low || $y > $high} {
      continue
    }
    if {$index % $step == 0 && [clear_of $y $half_width $bands]} {
      lappend slots [list $layer $y]
    }
    incr index
  }
  return $slots
}

# evenly spread picks from an ordered slot list
proc spread {slots count} {
  set picked {}
  set total [llength $slots]
  if {$count > $total} {
    utl::error FLW 30 "$count pins for $total slots"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picked
}

set m6_bands [strap_bands $strap_m6 $core_y0 $partition_height $pin_strap_clearance]
set sram_low [expr {$sram_row_y - $macro_halo}]
set sram_high [expr {$sram_row_y + $sram_height + $macro_halo}]
set edge_clearance 0.3
set pools [dict create \
  south [list [track_slots M4 [expr {$core_y0 + $edge_clearance}] [expr {$sram_low - $edge_clearance}] 2 {}] \
              [track_slots M6 [expr {$core_y0 + $edge_clearance}] [expr {$sram_low - $edge_clearance}] 2 $m6_bands]] \
  north [list [track_slots M4 [expr {$sram_high + $edge_clearance}] [expr {$core_y1 - $edge_clearance}] 2 {}] \
              [track_slots M6 [expr {$sram_high + $edge_clearance}] [expr {$core_y1 - $edge_clearance}] 2 $m6_bands]] \
  middle [list {} [track_slots M6 $sram_low $sram_high 1 $m6_bands]]]

# twin slots, the same in every partition
set demand [dict create south 0 north 0 middle 0]
foreach bus $partition_buses {
  lassign $bus base low high pool
  dict incr demand $pool [expr {$high - $low + 1}]
}
set twin_slots [dict create]
foreach pool [dict keys $pools] {
  lassign [dict get $pools $pool] first second
  set count [dict get $demand $pool]
  if {$count <= [llength $first]} {
    set picked [spread $first $count]
  } else {
    set picked [concat $first [spread $second [expr {$count - [llength $first]}]]]
  }
  dict set twin_slots $pool $picked
}

proc place_edge_pin {name side layer y} {
  global pin_length die_width
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set x [expr {$side eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_length $width]
}

set placed [dict create]
set used [dict create west {} east {}]
set next [dict create south 0 north 0 middle 0]
foreach bus $partition_buses {
  lassign $bus base low high pool
  for {set bit $low} {$bit <= $high} {incr bit} {
    set index [dict get $next $pool]
    dict incr next $pool
    lassign [lindex [dict get $twin_slots $pool] $index] layer y
    foreach {side suffix} {west in east out} {
      set name "${base}_${suffix}\[$bit\]"
      if {[$block findBTerm $name] ne "NULL"} {
        place_edge_pin $name $side $layer $y
        dict set placed $name 1
        dict lappend used $side "$layer $y"
      }
    }
  }
}

# other west ports in the slots that twins leave free on that edge
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      lappend others $name
      break
    }
  }
}
set others [lsort -dictionary $others]
if {[llength $others]} {
  set free {}
  foreach pool {north south} {
    foreach slot [concat {*}[dict get $pools $pool]] {
      if {$slot ni [dict get $used west]} {
        lappend free $slot
      }
    }
  }
  foreach name $others slot [spread $free [llength $others]] {
    place_edge_pin $name west {*}$slot
    dict set placed $name 1
  }
}

# globals on the south edge around the middle, M5 clear of the straps
set m5_bands [strap_bands $strap_m5 $core_x0 $die_width $pin_strap_clearance]
set m5_width [um [[[ord::get_db_tech] findLayer M5] getWidth]]
set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend south $name
}
set south [lsort -dictionary $south]
set clock_index [lsearch $south clk]
if {$clock_index >= 0} {
  set south [concat clk [lreplace $south $clock_index $clock_index]]
}
set offset 0
set side 1
set taken_x {}
foreach name $south {
  set target [expr {$die_width / 2 + $side * $offset}]
  set x {}
  foreach track $m5_grid {
    set track [um $track]
    if {abs($track - $target) > 1.5 || $track in $taken_x || ![clear_of $track $m5_width $m5_bands]} {
      continue
    }
    if {$x eq "" || abs($track - $target) < abs($x - $target)} {
      set x $track
    }
  }
  if {$x eq ""} {
    utl::error FLW 31 "no south slot for $name"
  }
  lappend taken_x $x
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $m5_width $pin_length]
  dict set placed $name 1
  if {$side > 0} {
    set offset [expr {$offset + $south_pin_pitch}]
  }
  set side [expr {-$side}]
}
utl::info FLW 32 "[dict size $placed] partition pins placed"
