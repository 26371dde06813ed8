# eco_repair_changed_nets (flow/round_even/common.tcl) and place_new_cells
# (flow/pin_access.tcl) on a small placement of kit cells, as eco_place runs them
# (CASE, see check-negative-eco-repair in flow/checks.mk). The ECO's XOR eco_re_x0 drives
# its OR4 eco_re_any 130 um away, and the unchanged u_drive drives u_load as far.
# mended: the changed net is repaired to within the margin, the unchanged net and
#   cells stay as they were, and the repair's cells take the ECO's prefix;
# stand_in: a repair that does nothing, as eco_place was before, which the check after
#   the repair is to catch (FLW-0224).
set here [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)
set min_routing_layer M2
set top_routing_layer M7
set min_clock_layer M4
source $::env(FLOW_DIR)/pin_access.tcl
source $::env(FLOW_DIR)/round_even/common.tcl
set report $out_dir/eco_repair.rpt
file delete $report

proc fail {message} {
  puts "ECO-REPAIR-CASE-FAIL $message"
  exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib {INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog $here/cells.v
link_design eco_repair
initialize_floorplan -site asap7sc7p5t -die_area {0 0 150 5.4} -core_area {0 0 150 5.4}
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
foreach {name x row} {u_held 5 2 eco_re_x0 8 2 eco_re_any 138 2 u_result 141 2 u_drive 5 12 u_load 138 12} {
  set inst [$block findInst $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x / 0.054) * 54}] [expr {$row * 270}]
  $inst setPlacementStatus PLACED
}
create_clock -name clk -period 1000 [get_ports clk]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set new_cells [dict create eco_re_x0 1 eco_re_any 1]
set changed [dict create x0_y 1 any_y 1 held_q 1]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
if {![llength [changed_net_misses [dict keys $changed] $eco_limit_margin]]} {
  fail "the case's changed nets lie within the limits before the repair"
}
if {$::env(CASE) eq "stand_in"} {
  proc eco_repair_changed_nets {new_cells changed report} {
    return [list $new_cells $changed 0]
  }
}
lassign [eco_repair_changed_nets $new_cells $changed $report] new_cells changed repaired
if {$repaired} {
  place_new_cells $new_cells $report
  estimate_parasitics -placement
}
set stream [open $report a]
puts $stream "after repair and legalisation: [changed_net_limits [dict keys $changed]]"
close $stream
puts [exec cat $report]
set limit_misses [changed_net_misses [dict keys $changed] $eco_limit_margin]
if {[llength $limit_misses]} {
  utl::error FLW 224 "[llength $limit_misses] changed nets stay within $eco_limit_margin% of a slew or capacitance limit: [join $limit_misses {, }]"
}
check_placement -verbose

# the unchanged cells and net as they were, the repair's cells named
foreach name {u_held u_result u_drive u_load} {
  set inst [$block findInst $name]
  if {"[[$inst getMaster] getName] [$inst getLocation]" ne [dict get $before $name]} {
    fail "unchanged cell $name changed"
  }
}
set drive_net [[[$block findInst u_drive] findITerm Y] getNet]
if {[$drive_net getName] ne "drive_y" || [llength [$drive_net getITerms]] != 2} {
  fail "the unchanged net drive_y was changed"
}
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match eco_re_repair* $name] || ![dict exists $changed ${name}_y]} {
      fail "the repair's cell $name is not named by the ECO's prefix or its net is not listed"
    }
    incr repair_cells
  }
}
if {!$repair_cells} {
  fail "the repair put in no cell"
}
puts "ECO-REPAIR-CASE-OK $::env(CASE) $repair_cells cells"
