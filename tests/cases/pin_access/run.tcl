# The procedures of flow/pin_access.tcl on a small placement of kit cells, one case a
# session (CASE, see check-negative-pin-access in flow/checks.mk). A case that holds
# prints PIN-ACCESS-CASE-OK; a case that is meant to fail stops with the procedure's
# own error.
set here [file dirname [info script]]
set case $::env(CASE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set min_routing_layer M2
set top_routing_layer M7
set min_clock_layer M4
source $::env(FLOW_DIR)/pin_access.tcl
set report $::env(REPORT)
file delete $report

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $here/unreachable.lef
foreach lib {INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog $here/cells.v
link_design pin_access
initialize_floorplan -site asap7sc7p5t -die_area {0 0 40 5.4} -core_area {0 0 40 5.4}
source $platform_dir/openRoad/make_tracks.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# a cell at a site and row
proc place {name site row} {
  global block
  set inst [$block findInst $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {$site * 54}] [expr {$row * 270}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc fail {message} {
  puts "PIN-ACCESS-CASE-FAIL $message"
  exit 1
}

# A stand-in for the pin access step that names the pins of PINS as missing in the
# first ROUNDS rounds (all rounds where ROUNDS is 0), and none after.
proc missing_pins {pins rounds} {
  rename access_misses {}
  proc access_misses {} "
    global calls
    incr calls
    if {$rounds == 0 || \$calls <= $rounds} {
      return [list $pins]
    }
    return {}
  "
}

# A stand-in for the detailed router that stops with DRT-1231 (or another stop) in its
# iteration 2 on the first STOPS runs, and otherwise routes. Each run's gcell grid
# origin in x is kept in grid_origins.
proc router_stops {stops {code DRT-1231}} {
  rename detailed_route {}
  proc detailed_route {args} "
    global runs grid_origins
    incr runs
    lappend grid_origins \[lindex \[\[\[ord::get_db_block\] getGCellGrid\] getGridPatternX 0\] 0\]
    for {set iteration 0} {\$iteration < 4} {incr iteration} {
      utl::info DRT 195 \"Start \${iteration}th optimization iteration.\"
      if {\$iteration == 2 && \$runs <= $stops} {
        if {{$code} eq {DRT-1231}} {
          utl::error DRT 1231 {Pin u_old/SI does not have access point}
        }
        utl::error DRT 9 {some other stop}
      }
    }
  "
}

# a gcell grid of 570 dbu over the die
proc make_gcell_grid {} {
  set grid [odb::dbGCellGrid_create [ord::get_db_block]]
  $grid addGridPatternX 0 71 570
  $grid addGridPatternY 0 10 570
}

# the grid as it stood before the route
proc grid_kept {} {
  set grid [[ord::get_db_block] getGCellGrid]
  return [expr {[$grid getGridPatternX 0] eq {0 71 570} && [$grid getGridPatternY 0] eq {0 10 570}}]
}

place u_old 100 4
place u_far 400 12
# new cells: one on top of u_old, one far from both
set new_cells [dict create u_new_near 1 u_new_far 1]
place u_new_near 100 4
place u_new_far 600 16

switch $case {
  good {
    set padded [place_new_cells $new_cells $report]
    if {[llength $padded]} {
      fail "cells padded with no pin missing: $padded"
    }
    check_placement -verbose
  }
  repaired {
    missing_pins u_old/SI 1
    set padded [place_new_cells $new_cells $report]
    if {$padded ne "u_new_near"} {
      fail "padded '$padded', not u_new_near"
    }
    set old [[$block findInst u_old] getBBox]
    set new [[$block findInst u_new_near] getBBox]
    if {[$new yMin] == [$old yMin] && [$new xMax] > [$old xMin] - 2 * 54 && [$new xMin] < [$old xMax] + 2 * 54} {
      fail "u_new_near stands within two sites of u_old in its row"
    }
    check_placement -verbose
    if {![regexp {padded and placed again: u_new_near\n} [exec cat $report]]} {
      fail "the report names no padded cell"
    }
  }
  no_new_cell {
    missing_pins u_far/A 0
    place_new_cells $new_cells $report
  }
  unrepaired {
    missing_pins u_old/SI 0
    place_new_cells $new_cells $report
  }
  unreachable {
    set inst [odb::dbInst_create $block [$db findMaster UNREACHABLE] u_unreachable]
    [$inst findITerm A] connect [odb::dbNet_create $block unreachable_a]
    place u_unreachable 300 8
    place_new_cells $new_cells $report
  }
  router_stop {
    make_gcell_grid
    router_stops 1
    if {[catch {route_in_detail $::env(DRC_REPORT) 0} message]} {
      if {![grid_kept]} {
        fail "the grid was not put back"
      }
      error $message
    }
  }
  router_shift {
    make_gcell_grid
    router_stops 0
    route_in_detail $::env(DRC_REPORT) 2
    if {$runs != 1 || $grid_origins ne {-1140} || ![grid_kept]} {
      fail "$runs runs, grid origins $grid_origins, grid kept [grid_kept]"
    }
  }
  router_other {
    make_gcell_grid
    router_stops 1 other
    if {[catch {route_in_detail $::env(DRC_REPORT) 0} message]} {
      if {![grid_kept]} {
        fail "the grid was not put back"
      }
      error $message
    }
  }
  no_grid {
    router_stops 0
    route_in_detail $::env(DRC_REPORT) 0
  }
  default {
    fail "no case $case"
  }
}
puts "PIN-ACCESS-CASE-OK $case"
