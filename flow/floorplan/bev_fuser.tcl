# partition sizes from their views
set partitions {}
set partition_height_max 0.0
foreach entry $partition_order {
  lassign $entry name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    utl::error FLW 70 "no $master_name instance $name in the netlist"
  }
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set partition_height_max [expr {max($partition_height_max, $height)}]
  lappend partitions [list $inst $width $height]
}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne $sram_master && [lsearch -index 0 $partitions $inst] < 0} {
    utl::error FLW 71 "block [$inst getName] has no place in the partition order"
  }
}

# x positions from west to east
# Every partition edge sits on a multiple of the site and M5 pitches and its south edge
# on a multiple of the M4 and M6 pitches, so that its pins land on the top's tracks.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set partition_y [expr {round($south_channel_height / $partition_y_grid) * $partition_y_grid}]
set x [snap_up $west_strip_width $partition_width_grid]
set partition_x {}
foreach partition $partitions {
  lassign $partition inst width
  lappend partition_x $x
  set x [snap_up [expr {$x + $width + $partition_channel_width}] $partition_width_grid]
}
set channel_width [expr {$x - [lindex $partition_x end] - [lindex $partitions end 1]}]
if {$channel_width > $partition_channel_max} {
  utl::error FLW 72 [format "channel of %.3f um is wider than %.1f um" $channel_width $partition_channel_max]
}

# east region: input strip, C0 (pins east), lane, C1 (pins west), C2 (pins east), lane,
# C3 (pins west), output strip
set east_x $x
set lane_width [expr {2 * $macro_halo + $camera_lane_minimum}]
set east_width [expr {2 * $camera_strip_width + 4 * $sram_width + 2 * $lane_width + $camera_sram_gap}]
set die_width [snap_up [expr {$east_x + $east_width}] $partition_width_grid]
set core_top [snap_up [expr {$partition_y + $partition_height_max}] $row_height]
set die_height [expr {$core_top + $row_height}]
set aspect [expr {$die_width / $die_height}]
utl::info FLW 73 [format "die %.3f x %.3f um (%.2f:1), east region %.3f um from x %.3f" \
  $die_width $die_height $aspect [expr {$die_width - $east_x}] $east_x]
lassign $aspect_ratio_limits aspect_min aspect_max
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  utl::error FLW 74 [format "aspect ratio %.2f:1 outside %.0f:1 to %.0f:1" $aspect $aspect_min $aspect_max]
}

# the core is the whole die less one row at the south and north edges, where a rail on the
# die edge would get no via
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# Each partition keeps a small halo of its own, and one that fills the channel on its east
# edge, so that no row is made in a channel. The channel west of bank 0 keeps its rows for
# the ties of the bank's psum_in.
set psum_tie_channel u_bank0
set count [llength $partitions]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $partitions $i] inst width
  set x [lindex $partition_x $i]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  if {$i == $count - 1} {
    set east_halo [expr {$east_x - $x - $width}]
  } elseif {[[lindex $partitions $i+1 0] getName] eq $psum_tie_channel} {
    set east_halo $partition_halo
  } else {
    set east_halo [expr {[lindex $partition_x $i+1] - $x - $width}]
  }
  odb::dbBox_create $inst [dbu $partition_halo] [dbu $partition_halo] [dbu $east_halo] [dbu $partition_halo]
}

# no top cell in the channels, the one west of bank 0 aside
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $partitions $i] inst width
  set west [expr {[lindex $partition_x $i] + $width}]
  if {$i == $count - 1} {
    set east $east_x
  } elseif {[[lindex $partitions $i+1 0] getName] eq $psum_tie_channel} {
    continue
  } else {
    set east [lindex $partition_x $i+1]
  }
  create_blockage -region [list $west $partition_y $east $die_height]
}

# the partitions own M1 to M6 inside their outline, the top reaches their pins from outside
set tech [ord::get_db_tech]
foreach partition $partitions {
  set box [[lindex $partition 0] getBBox]
  set clearance [dbu $partition_edge_clearance]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $clearance}] [expr {[$box yMin] + $clearance}] \
      [expr {[$box xMax] - $clearance}] [expr {[$box yMax] - $clearance}]
  }
}

# camera SRAMs in the row of the bank SRAMs
set sram_y [expr {$partition_y + $sram_row_y}]
set column_x [list \
  [expr {$east_x + $camera_strip_width}] \
  [expr {$east_x + $camera_strip_width + $sram_width + $lane_width}] \
  [expr {$east_x + $camera_strip_width + 2 * $sram_width + $lane_width + $camera_sram_gap}] \
  [expr {$east_x + $camera_strip_width + 3 * $sram_width + 2 * $lane_width + $camera_sram_gap}]]
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != [llength $camera_sram_columns]} {
  utl::error FLW 75 "[llength $srams] SRAMs in the netlist, [llength $camera_sram_columns] columns planned"
}
foreach column $camera_sram_columns x $column_x {
  lassign $column pattern orient
  set matches [get_cells -filter "ref_name == $sram_master" $pattern]
  if {[llength $matches] != 1} {
    utl::error FLW 76 "SRAM pattern $pattern matches [llength $matches] instances"
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [get_full_name $matches] -location [list $x $sram_y] -orientation $orient -exact
}

# partition to partition nets cross a channel straight from pin to pin and have no row to
# take a buffer, so no repair may touch them
set pin_to_pin 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
    continue
  }
  set blocks_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
      break
    }
  }
  if {$blocks_only} {
    $net setDoNotTouch 1
    incr pin_to_pin
  }
}
utl::info FLW 78 "$pin_to_pin partition to partition nets kept as they are"

# anchored flops
# A flop between two distant groups of logic sits on whichever side the placer finds first,
# which doubles one of its paths: the east region's reset registers and the camera conflict
# flag are held at the west edge of the east region, and the reset station in the middle of
# the south channel.
set anchor_spots [dict create \
  south_middle [list [expr {$die_width / 2}] [expr {$partition_y / 2}]] \
  east_south [list [expr {$east_x + $camera_strip_width / 2}] [expr {$partition_y / 2}]] \
  east_north [list [expr {$east_x + $camera_strip_width / 2}] [expr {($sram_y + $sram_height + $core_top) / 2}]]]
# rows are cut at the macros first, because a row that holds a fixed cell stays whole
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set spot_use [dict create]
foreach {pattern spot} $anchor_flops {
  set matches [get_cells $pattern]
  if {[llength $matches] != 1} {
    utl::error FLW 77 "anchor $pattern matches [llength $matches] instances"
  }
  set inst [$block findInst [get_full_name $matches]]
  lassign [dict get $anchor_spots $spot] x y
  dict incr spot_use $spot
  set row_index [expr {int(($y - $row_height) / $row_height) + 2 * ([dict get $spot_use $spot] - 1)}]
  set y [expr {$row_height * ($row_index + 1)}]
  set x [expr {round($x / $site_width) * $site_width}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [dbu $y]} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# ties
# Bank 0's psum_in and the bank_id straps are constants: each pin gets a tie cell of its
# own, so that no tie net spans the die. repair_tie_fanout drops the new ties onto the
# partition pins, so they are left to global placement.
foreach tie [list $tie_low_cell $tie_high_cell] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation $row_height $library/$cell/$port
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# pins
source $::env(FLOW_DIR)/top/pins.tcl
