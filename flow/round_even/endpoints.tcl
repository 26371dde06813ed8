source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/round_even/common.tcl
set corner $::env(CORNER)
set side [dict get {slow max fast min} $corner]
read_libraries $corner
read_db $::env(ENDPOINTS_DB)

# parasitics before the constraints, whose port budgets take the register nearest the
# mean clock arrival, and again after them for the loads that the SDC sets
read_spef $::env(ENDPOINTS_SPEF)
read_clocked_constraints
read_spef $::env(ENDPOINTS_SPEF)

# the ECO's endpoints: bit 0 of each radar channel and read_hold bits 0 and 1
set registers {}
for {set channel 0} {$channel < 32} {incr channel} {
  lappend registers "u_radar_merge.radar_data\[[expr {8 * $channel}]\]"
}
lappend registers "u_reg_block.read_hold\[0\]" "u_reg_block.read_hold\[1\]"

set stream [open $::env(ENDPOINTS_REPORT) w]
puts $stream "# $::env(ENDPOINTS_DB), $corner, [dict get {max setup min hold} $side] slack in ps"
set worst 1e9
foreach register $registers {
  set pin [get_pins "[[eco_register $register] getName]/D"]
  set path [find_timing_paths -to $pin -path_delay $side]
  if {![llength $path]} {
    utl::error FLW 213 "no timed path to $register"
  }
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  puts $stream [format "%-36s %8.1f" $register $slack]
}
puts $stream [format "%-36s %8.1f" "worst of these" $worst]
puts $stream [format "%-36s %8.1f" "worst of the level" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
close $stream
puts [exec cat $::env(ENDPOINTS_REPORT)]
