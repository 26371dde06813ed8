source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/round_even/common.tcl
source $::env(FLOW_DIR)/pin_access.tcl
read_db $out_dir/eco_place.odb
set block [eco_block]
set report $out_dir/reports/eco_route.rpt
file delete $report
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route of the changed nets only
# The edits were made in earlier sessions, which the incremental router does not see.
# Each changed net is therefore made again inside the window, with its wires taken
# off, which the router then routes as a new net. Taking a pin off and putting it
# back gave no guides to the new nets.
set changed {}
foreach name [eco_read_list $eco_route_nets_file] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 210 "changed net $name is not in the database"
  }
  if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} {
    utl::error FLW 214 "changed net $name has ports, a supply or clock type, or dont_touch"
  }
  lappend changed $name
}
global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
}
global_route -end_incremental

# detailed route, then antennas
# The access points are written again on the nets as they now stand, and a pin without
# one stops the stage here, by name.
# A round that leaves violations takes the wires off the signal nets that the report
# names and routes again on the same guides; three rounds at most.
# The router can also stop with DRT-1231 on a pin that pin access gave an access point:
# in one build of this flow it stopped so on u_radar_merge.g_channel[8].held[14]/SI in
# iteration 2. That pin's M2 shape crosses the gcell line at x = 551.76 um 8 nm from
# its end and 87 nm from its only access point. That a worker of iteration 2 is cut
# along this line, and that this is the cause, is inferred, not traced in the router.
# The stage then stops with FLW-0219, and make runs it again in a new session with the
# router's workers moved by GRID_SHIFT gcells (flow/round_even.mk, route_in_detail in
# flow/pin_access.tcl).
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
set misses [access_misses]
if {[llength $misses]} {
  utl::error FLW 218 "[llength $misses] pins without an access point before the detailed route: [join $misses {, }]"
}
set stream [open $report a]
puts $stream "pins without an access point before the detailed route 0"
close $stream
set drc_report $out_dir/reports/eco_route_drc.rpt
set grid_shift [expr {[info exists ::env(GRID_SHIFT)] ? $::env(GRID_SHIFT) : 0}]
if {$grid_shift} {
  set stream [open $report a]
  puts $stream "detailed route with the gcell grid moved by $grid_shift gcells"
  close $stream
}
for {set round 1} {$round <= 3} {incr round} {
  route_in_detail $drc_report $grid_shift
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  set stream [open $report a]
  puts $stream "detailed route round $round: router violations $violations"
  close $stream
  if {!$violations} {
    break
  }
  file copy -force $drc_report $out_dir/reports/eco_route_drc_round$round.rpt
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [exec cat $drc_report]] {
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  set supplies {}
  set taken {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 215 "violation on $name, which is no net of the design"
    }
    if {[$net isSpecial]} {
      lappend supplies $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend taken $name
    if {[lsearch -exact $changed $name] < 0} {
      lappend changed $name
    }
  }
  set stream [open $report a]
  puts $stream "  wires taken off [join $taken {, }]"
  if {[llength $supplies]} {
    puts $stream "  supply nets in violations, left as they are: [join $supplies {, }]"
  }
  close $stream
}
utl::redirectStringBegin
set antenna_failed [catch {check_antennas -report_file $out_dir/reports/eco_antennas.rpt} antenna_nets]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$antenna_failed} {
  utl::error FLW 211 "check_antennas failed: $antenna_nets"
}
global_connect

set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set stream [open $report a]
puts $stream "nets routed again [llength $changed], left unrouted $unrouted, router violations $violations, antenna nets $antenna_nets"
close $stream
puts [exec cat $report]
if {$violations || $unrouted || $antenna_nets} {
  utl::error FLW 212 "the ECO's route leaves $violations violations, $unrouted unrouted nets and $antenna_nets antenna nets"
}
write_stage eco_route
