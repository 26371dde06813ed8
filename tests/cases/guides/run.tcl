# route_from_placement (flow/pin_access.tcl) on a small placement of kit cells, one
# step a session (see check-negative-guides in flow/checks.mk).
# STEP=place writes two databases of one placement: fresh.odb, whose access points pin
#   access wrote on that placement, and turned.odb, whose access points pin access wrote
#   before u_turn was turned from R0 to MY, as a session that places again can leave
#   them.
# STEP=route reads IN_DB, routes it globally through route_from_placement and writes
#   each pin's preferred access points to ACCESS and the guides to GUIDES. With
#   STAND_IN=1 a stand-in that routes on the access points as it finds them takes the
#   place of route_from_placement, as the global route stage did before.
set here [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set min_routing_layer M2
set top_routing_layer M7
source $::env(FLOW_DIR)/pin_access.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib {INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
}

proc fail {message} {
  puts "GUIDES-CASE-FAIL $message"
  exit 1
}

switch $::env(STEP) {
  place {
    read_verilog $here/guides.v
    link_design guides
    initialize_floorplan -site asap7sc7p5t -die_area {0 0 20 8.1} -core_area {0 0 20 8.1}
    source $platform_dir/openRoad/make_tracks.tcl
    place_pins -hor_layers M4 -ver_layers M5
    set block [ord::get_db_block]
    foreach {name site row} {u_in 10 6 u_turn 40 14 u_mid 70 20 u_far 200 24 u_out 300 28} {
      set inst [$block findInst $name]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation [expr {$site * 54}] [expr {$row / 2 * 540 + $row % 2 * 270}]
      $inst setPlacementStatus PLACED
    }
    set turn [$block findInst u_turn]
    $turn setOrient MY
    check_placement -verbose
    set_routing_layers -signal $min_routing_layer-$top_routing_layer
    pin_access
    write_db $::env(OUT_DIR)/fresh.odb
    $turn setOrient R0
    pin_access
    $turn setOrient MY
    write_db $::env(OUT_DIR)/turned.odb
  }
  route {
    read_db $::env(IN_DB)
    set_routing_layers -signal $min_routing_layer-$top_routing_layer
    if {[info exists ::env(STAND_IN)] && $::env(STAND_IN)} {
      proc route_from_placement {route} {
        uplevel 1 $route
      }
    }
    route_from_placement {global_route}
    set stream [open $::env(ACCESS) w]
    set points 0
    foreach inst [[ord::get_db_block] getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach point [$iterm getPrefAccessPoints] {
          puts $stream "[$inst getName]/[[$iterm getMTerm] getName] [$inst getOrient] [$point getPoint] [[$point getLayer] getName]"
          incr points
        }
      }
    }
    close $stream
    if {!$points} {
      fail "no preferred access point in the database"
    }
    write_guides $::env(GUIDES)
  }
  default {
    fail "no step $::env(STEP)"
  }
}
puts "GUIDES-CASE-OK $::env(STEP)"
