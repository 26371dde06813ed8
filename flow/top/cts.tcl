source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/top/clock.tcl
open_corners place
read_constraints
release_scan_enable
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
set block [ord::get_db_block]
set report $out_dir/reports/cts.rpt

# Extraction gives the clock nets about half the capacitance of the layer values (a 75 um
# trunk net had 4.9 fF against 10.8 fF estimated). The trunk is mostly wire and the pads
# are not, so the branches are balanced on wires estimated as extracted.
set_wire_rc -clock -resistance 0.025 -capacitance 0.08
file delete $report

# sinks of clk by kind
set clk_net [[$block findBTerm clk] getNet]
set partition_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $sram_master} {
    lappend sram_pins $iterm
  } elseif {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {![$iterm isOutputSignal]} {
    lappend register_pins $iterm
  }
}
utl::info FLW 130 "clk reaches [llength $partition_pins] partitions, [llength $sram_pins] SRAMs and [llength $register_pins] top registers"
foreach iterm [concat $partition_pins $sram_pins $register_pins] {
  $iterm disconnect
}

# branches: one tap for each partition and each register group
set branches [dict create]
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [iterm_centre $iterm] x
  dict set branches [$inst getName] [dict create kind partition inst $inst x $x pins [list $iterm] pads 0]
}
foreach {group range} $register_groups {
  lassign $range low high
  set members {}
  set sum 0.0
  foreach iterm $register_pins {
    lassign [iterm_centre $iterm] x
    if {$x >= $low && $x < $high} {
      lappend members $iterm
      set sum [expr {$sum + $x}]
    }
  }
  if {[llength $members]} {
    set x [expr {min(max($sum / [llength $members], 1.0), [um [[$block getDieArea] xMax]] - 1.0)}]
    dict set branches $group [dict create kind registers x $x pins $members pads 0]
  }
}

# trunk: a repeater every trunk_spacing um each way from the clk pin
set root_x [um [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]]
set root_net [new_clock_net clk_trunk_root]
new_buffer clk_trunk_root $trunk_cell $root_x $trunk_y $clk_net $root_net
set nodes [list [list 0.0 $root_net]]
foreach side {west east} sign {-1 1} {
  set reach 0.0
  dict for {name branch} $branches {
    set distance [expr {$sign * ([dict get $branch x] - $root_x)}]
    set reach [expr {max($reach, $distance)}]
  }
  set count [expr {int(ceil($reach / $trunk_spacing)) - 1}]
  set step [expr {$count > 0 ? $reach / ($count + 1) : 0}]
  set upstream $root_net
  for {set i 1} {$i <= $count} {incr i} {
    set net [new_clock_net clk_trunk_${side}_$i]
    new_buffer clk_trunk_${side}_$i $trunk_cell [expr {$root_x + $sign * $i * $step}] $trunk_y $upstream $net
    lappend nodes [list [expr {$sign * $i * $step}] $net]
    set upstream $net
  }
}

# taps hang on the last trunk node short of them
set tap_nets {}
dict for {name branch} $branches {
  set offset [expr {[dict get $branch x] - $root_x}]
  set best ""
  foreach node $nodes {
    lassign $node position net
    if {$position * $offset >= 0 && abs($position) <= abs($offset) + 1.0 &&
        ($best eq "" || abs($position) > abs([lindex $best 0]))} {
      set best $node
    }
  }
  set kind [dict get $branch kind]
  set cell [expr {$kind eq "partition" ? $partition_tap_cell : $register_tap_cell}]
  set net [new_clock_net clk_tap_$name]
  set tap [new_buffer clk_tap_$name $cell [dict get $branch x] $tap_y [lindex $best 1] $net]
  dict set branches $name tap $tap
  foreach iterm [dict get $branch pins] {
    $iterm connect $net
  }
  if {$kind eq "registers"} {
    lappend tap_nets [$net getName]
  }
  dict set branches $name pins [lmap iterm [dict get $branch pins] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
utl::info FLW 131 "trunk of [llength $nodes] buffers, taps [dict keys $branches]"

# register trees below the taps, and the cfg_clk tree
set cfg_net [[$block findBTerm cfg_clk] getNet]
clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf $clock_root_cell -sink_clustering_enable \
  -clk_nets [concat $tap_nets [list [$cfg_net getName]]]
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# balance at the slow corner
set stream [open $report a]
puts $stream "# branch latencies in ps after the tree"
foreach corner $corners {
  puts $stream [format_latencies $corner]
}
# a second pass, because each pad changes the load on the trunk that the others share
balance_branches
balance_branches
estimate_parasitics -placement
puts $stream "# after balancing"
foreach corner $corners {
  set line [format_latencies $corner]
  puts $stream $line
  puts $line
}
dict for {name branch} $branches {
  puts $stream "$name pads [dict get $branch pads]"
}
close $stream
detailed_placement
estimate_parasitics -placement

# trunk and pads stay as built
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_pad_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# constraints again, with port budgets from the mean register arrival
read_clocked_constraints

# SRAM clock taps
# The camera SRAMs get a branch of their own off the trunk node short of them: a tap
# buffer at each SRAM, and pads ahead of the taps until the pins lie about 50 ps ahead
# of the mean register arrival. The SRAM inputs need 50 ps of hold by the typical-only
# view, and the read path gains the same. On the east register branch they reached
# only 12 to 15 ps.
set target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead}]
set sram_names {}
set sram_x 0.0
foreach sram_pin $sram_pins {
  lappend sram_names [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
  set sram_x [expr {$sram_x + [lindex [iterm_centre $sram_pin] 0] / [llength $sram_pins]}]
}
set offset [expr {$sram_x - $root_x}]
set best ""
foreach node $nodes {
  lassign $node position net
  if {$position * $offset >= 0 && abs($position) <= abs($offset) + 1.0 &&
      ($best eq "" || abs($position) > abs([lindex $best 0]))} {
    set best $node
  }
}
set sram_branch_net [lindex $best 1]
set sram_trunk_net [$sram_branch_net getName]
$sram_branch_net setDoNotTouch 0
set sram_taps {}
set index 0
foreach sram_pin $sram_pins {
  lassign [iterm_centre $sram_pin] pin_x pin_y
  set box [[$sram_pin getInst] getBBox]
  set side [expr {$pin_x - [um [$box xMin]] < [um [$box xMax]] - $pin_x ? -1 : 1}]
  set output [new_clock_net clk_sram_$index]
  lappend sram_taps [new_buffer clk_sram_$index $sram_clock_cell [expr {$pin_x + $side * ($macro_halo + 1.0)}] $pin_y \
    $sram_branch_net $output]
  $sram_pin connect $output
  incr index
}

proc sram_latency {} {
  global sram_names
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sum 0.0
  foreach name $sram_names {
    set sum [expr {$sum + [pin_latency $name slow]}]
  }
  return [expr {$sum / [llength $sram_names]}]
}

set latency [sram_latency]
set pad_delay 30.0
set sram_pads {}
while {$target - $latency > 0.5 * $pad_delay && [llength $sram_pads] < $pads_max} {
  set index [llength $sram_pads]
  set net [new_clock_net clk_sram_pad_$index]
  lappend sram_pads [new_buffer clk_sram_pad_$index $sram_clock_cell $sram_x $tap_y $sram_branch_net $net]
  foreach tap $sram_taps {
    set input [$tap findITerm A]
    $input disconnect
    $input connect $net
  }
  set sram_branch_net $net
  set padded [sram_latency]
  set pad_delay [expr {$padded - $latency}]
  set latency $padded
}
if {[llength $sram_pads]} {
  set pad [lindex $sram_pads end]
  set best [list [expr {abs($target - $latency)}] [[$pad getMaster] getName]]
  foreach cell $trim_cells {
    $pad swapMaster [[ord::get_db] findMaster $cell]
    set trial [sram_latency]
    if {abs($target - $trial) < [lindex $best 0]} {
      set best [list [expr {abs($target - $trial)}] $cell]
    }
  }
  $pad swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}
[$block findNet $sram_trunk_net] setDoNotTouch 1
utl::info FLW 134 [format "SRAM branch off %s with %d pads, %.1f ps from %.1f ps" \
  $sram_trunk_net [llength $sram_pads] [expr {abs($target - [sram_latency])}] $target]
detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set stream [open $report a]
foreach sram_pin $sram_pins {
  set name [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
  set line [format "%-36s slow %6.1f ps, %5.1f ps ahead of the mean; fast %6.1f ps" $name \
    [pin_latency $name slow] [expr {$mean - [pin_latency $name slow]}] [pin_latency $name fast]]
  puts $stream $line
  puts $line
}
close $stream
report_clock_tree $report clk
report_corner_slacks $report "tree built"

# repair at both corners
# Repair may clone a tap onto the trunk, past its pads, so every clock net and its driver
# is held. Held cells take no global connection, so the supplies are joined first.
global_connect
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -max_utilization $repair_utilization_max
repair_timing -hold -hold_margin $hold_repair_margin -max_utilization $repair_utilization_max
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# checks
global_connect
check_constraints
check_macros $macro_halo
check_supply_pins

# reports
report_corner_slacks $report "repaired"
report_clock_tree $report clk
set stream [open $report a]
puts $stream "# branch latencies after repair"
foreach corner $corners {
  puts $stream [format_latencies $corner]
}
close $stream
write_cell_report $out_dir/reports/cts_cells.rpt
puts [exec cat $out_dir/reports/cts_cells.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out_dir/reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out_dir/reports/cts_timing.rpt

write_stage cts
