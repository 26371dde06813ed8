source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
open_stage $stage

# the specification's floorplan and scan figures
set plans {
  bev_bank {
    height 120.0 utilization 0.50 top_layer M6 chains {clk clk}
    srams {{u_sram0.* MY} {u_sram1.* R0} {u_sram2.* MY} {u_sram3.* R0}}
  }
  bev_mapper {
    height 120.0 utilization 0.58 top_layer M6 chains {clk clk} srams {}
  }
}
if {![dict exists $plans $level]} {
  utl::error FLW 80 "no floorplan plan for $level"
}
set plan [dict get $plans $level]

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  if {[llength $misses] <= 50} {
    puts "miss: $text"
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $out_dir/reports/plan_check_$stage.rpt w]
proc note {text} {
  global report
  puts $report $text
  puts $text
}

# settings against the plan
proc same {a b} {
  if {[string is double -strict $a] && [string is double -strict $b]} {
    return [expr {abs($a - $b) < 1e-6}]
  }
  if {[llength $a] != [llength $b]} {
    return 0
  }
  if {[llength $a] == 1} {
    return [expr {$a eq $b}]
  }
  foreach x $a y $b {
    if {![same $x $y]} {
      return 0
    }
  }
  return 1
}
foreach {key value} [list \
  height $partition_height utilization $utilization_target top_layer $top_routing_layer \
  chains $scan_chain_clocks srams $sram_columns] {
  if {![same $value [dict get $plan $key]]} {
    miss "setting $key is {$value}, planned {[dict get $plan $key]}"
  }
}
if {$partition_top_layer ne [dict get $plan top_layer]} {
  miss "supply pins on $partition_top_layer, planned [dict get $plan top_layer]"
}

# outline
set height [um [$die dy]]
if {abs($height - [dict get $plan height]) > 1e-3} {
  miss "die is $height um tall, planned [dict get $plan height]"
}
note [format "die             %.3f x %.3f um" [um [$die dx]] $height]

# starting utilization, from the floorplan with every flop counted as a scan flop
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $out_dir/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set start_area 0.0
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set flop_master [[ord::get_db] findMaster $flop_cell]
set growth [expr {[um [expr {[$scan_master getWidth] - [$flop_master getWidth]}]] * [um [$scan_master getHeight]]}]
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
    continue
  }
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $flop_cell} {
    set start_area [expr {$start_area + $growth}]
  }
}
set free [free_core_area $macro_halo]
set start_utilization [expr {$start_area / $free}]
lassign $utilization_band low high
set target [dict get $plan utilization]
if {$start_utilization < $low || $start_utilization > $high || $target < $low || $target > $high} {
  miss [format "starting utilization %.1f%% outside %.0f%% to %.0f%% around the planned %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $target}]]
}
set area [standard_cell_area]
set utilization [expr {$area / $free}]
if {$utilization > $placed_utilization_max} {
  miss [format "utilization after %s %.1f%% over %.0f%%" $stage [expr {100 * $utilization}] [expr {100 * $placed_utilization_max}]]
}
note [format "utilization     %.1f%% at floorplan (planned %.0f%%), %.1f%% after %s" \
  [expr {100 * $start_utilization}] [expr {100 * $target}] [expr {100 * $utilization}] $stage]

# threshold flavors
set counts [cell_counts]
set slvt_share [expr {[dict get $counts cells] ? double([dict get $counts SL]) / [dict get $counts cells] : 1.0}]
if {$slvt_share > $slvt_share_max} {
  miss [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}
note [format "cells           %d, SLVT %.1f%%" [dict get $counts cells] [expr {100 * $slvt_share}]]

# macros: order, orientation, grid, halo kept clear
set macros {}
foreach inst [block_instances] {
  lappend macros [list $inst [[$inst getBBox] xMin]]
}
set macros [lsort -integer -index 1 $macros]
set planned [dict get $plan srams]
if {[llength $macros] != [llength $planned]} {
  miss "[llength $macros] macros, [llength $planned] planned"
}
set grid [$tech getManufacturingGrid]
set halo [dbu $macro_halo]
set halo_boxes {}
foreach entry $macros column $planned {
  lassign $entry inst
  if {$inst eq "" || $column eq ""} {
    continue
  }
  lassign $column pattern orient
  set name [$inst getName]
  if {![string match $pattern $name]} {
    miss "macro $name stands where $pattern is planned"
  }
  if {[$inst getOrient] ne $orient} {
    miss "macro $name is [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] - $halo < [$core xMin] || [$box yMin] - $halo < [$core yMin] ||
      [$box xMax] + $halo > [$core xMax] || [$box yMax] + $halo > [$core yMax]} {
    miss "macro $name and its halo do not fit in the core"
  }
  lappend halo_boxes [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach first $halo_boxes {
  foreach second $halo_boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 - 2 * $halo && $bx0 < $ax1 - 2 * $halo &&
        $ay0 < $by1 - 2 * $halo && $by0 < $ay1 - 2 * $halo} {
      miss "macros $name_a and $name_b are closer than one halo"
    }
  }
}
foreach keepout $halo_boxes {
  lassign $keepout name x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "macro $name has no hard placement blockage over its halo"
  }
}

# cells keep clear of the halos once they are legalized
set intruders 0
foreach inst [expr {$stage eq "place_global" ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $halo_boxes {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {[incr intruders] <= 10} {
        miss "cell [$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$intruders > 10} {
  miss "[expr {$intruders - 10}] more cells in macro halos"
}
note "macros          [llength $macros], [llength $halo_boxes] halos blocked, [expr {$stage eq "place_global" ? "cells not legalized yet" : "$intruders cells in halos"}]"

# pins
# A bus twin (name_in[i], name_out[i]) sits west and east at one y on one layer, other
# west ports on the west edge, the rest on the south edge. Across the SRAM row, M6 only.
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    return ""
  }
  return [lindex $boxes 0]
}

proc pin_side {box} {
  global die
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

set sram_low [dbu [expr {$sram_row_y - $macro_halo}]]
set sram_high [dbu [expr {$sram_row_y + $sram_height + $macro_halo}]]
set pin_counts [dict create west 0 east 0 south 0 twins 0]
set bus_names [lsort -unique [lmap bus $partition_buses {lindex $bus 0}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    miss "port $name has no single pin shape"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set side [pin_side $box]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    miss "port $name is not placed"
  }
  if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_routing_layer] getRoutingLevel]} {
    miss "port $name is on $layer, above $top_routing_layer"
  }
  set expected south
  if {[regexp {^(\w+)_(in|out)(\[\d+\])$} $name -> bus direction bit] && $bus in $bus_names} {
    set expected [expr {$direction eq "in" ? "west" : "east"}]
    if {$direction eq "in"} {
      set twin [$block findBTerm "${bus}_out$bit"]
      if {$twin ne "NULL" && [set twin_box [pin_box $twin]] ne ""} {
        dict incr pin_counts twins
        if {[$twin_box yMin] != [$box yMin] || [$twin_box yMax] != [$box yMax] ||
            [$twin_box getTechLayer] ne [$box getTechLayer]} {
          miss "port $name and its twin ${bus}_out$bit differ in y or layer"
        }
      }
    }
  } else {
    foreach pattern $west_ports {
      if {[string match $pattern $name]} {
        set expected west
      }
    }
  }
  if {$side ne $expected} {
    miss "port $name is on the $side edge, planned $expected"
  } else {
    dict incr pin_counts $side
  }
  if {$side in {west east} && [$box yMax] > $sram_low && [$box yMin] < $sram_high && $layer ne "M6"} {
    miss "port $name is on $layer across the SRAM row"
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    miss "no $net port"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[llength $layers] == 0 || [lsort -unique $layers] ne [list $partition_top_layer]} {
    miss "$net pins on {[lsort -unique $layers]}, planned $partition_top_layer"
  }
}
note "pins            [dict get $pin_counts west] west, [dict get $pin_counts east] east, [dict get $pin_counts south] south, [dict get $pin_counts twins] twins"

# routing layers
set max_layer [$block getMaxRoutingLayer]
set planned_level [[$tech findLayer [dict get $plan top_layer]] getRoutingLevel]
if {$max_layer != $planned_level} {
  miss "top routing layer is level $max_layer, planned [dict get $plan top_layer] (level $planned_level)"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $planned_level} {
          miss "[$net getName] strap on [[$wire getTechLayer] getName]"
          break
        }
      }
    }
  }
}
note "routing layers  up to [[$tech findRoutingLayer $max_layer] getName]"

# scan chains
# Each chain runs from scan_in[k] through buffers and scan flops (SI to QN) to scan_out[k].
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
        foreach input {CLK A} {
          if {[$gate findITerm $input] ne "NULL"} {
            set next [[$gate findITerm $input] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc first_stage {inst} {
  global sync_first_stage_patterns
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    dict set scan_flops [$inst getName] 0
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
            ![string match ICG* [[$inst getMaster] getName]]} {
    miss "flop [$inst getName] ([[$inst getMaster] getName]) is no scan flop"
  }
}
# scan inputs and scan output ports that a net reaches, through buffers that repair
# may have put on it
proc scan_successors {net scan_out} {
  global scan_flop_cell
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 1000} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
      lappend found [list port $scan_out]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [[$inst getMaster] getName] eq $scan_flop_cell} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chain_clocks [dict get $plan chains]
for {set k 0} {$k < [llength $chain_clocks]} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    miss "chain $k has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next [scan_successors $net $scan_out]
    if {[llength $next] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$k\]" : [$last getName]}]
      miss "chain $k forks or stops after $where ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    set name [$object getName]
    if {[dict get $scan_flops $name]} {
      miss "flop $name is on two chains"
      break
    }
    dict set scan_flops $name [expr {$k + 1}]
    set clock [clock_port $object]
    if {$clock ne [lindex $chain_clocks $k]} {
      miss "flop $name on chain $k is clocked by {$clock}"
    }
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {!$ended} {
    miss "chain $k does not reach scan_out\[$k\] (broken after $length flops)"
  } elseif {$length == 0} {
    miss "chain $k holds no flop"
  } elseif {[first_stage $last]} {
    miss "chain $k ends on the synchronizer stage [$last getName]"
  }
  note [format "chain %d          %d flops on %s, last %s" $k $length [lindex $chain_clocks $k] \
    [expr {$last eq "" ? "none" : [$last getName]}]]
}
set loose 0
dict for {name chain} $scan_flops {
  if {$chain == 0 && [incr loose] <= 10} {
    miss "scan flop $name is on no chain"
  }
}
note "scan flops      [dict size $scan_flops], $loose on no chain"

# verdict
note "misses          [llength $misses]"
close $report
if {[llength $misses]} {
  utl::error FLW 81 "[llength $misses] misses against the plan, see $out_dir/reports/plan_check_$stage.rpt"
}
