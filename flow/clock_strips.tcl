# Clock tree table of a partition: mean register arrival, spread, largest distance from the
# mean, the boundary strips' means, the SRAM lead, clock buffers, slack and the tree's power.
# On STAGE.odb (default cts) with placement parasitics, or with SPEF=FILE on a routed
# database. Exits non-zero where there is no tree, or where a register lies further from the
# mean, or the strips further apart, than the limits at SS or FF. The limits keep 3 ps for
# routing at the tree stage: 27 and 7 ps, and the specification's 30 and 10 with a SPEF.
#   LEVEL=bev_bank OUT_DIR=DIR SDC_FILE=constraints/bev_bank.func.sdc BLOCKS_DIR=DIR \
#     openroad -exit flow/clock_strips.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/floorplan/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set distance_limit [expr {$spef eq "" ? 27.0 : 30.0}]
set strip_limit [expr {$spef eq "" ? 7.0 : 10.0}]

# the strips that neighbors' boundary registers talk to, by instance name
set strips {
  bev_bank {
    nbr {^nbr\[\d+\]\$} cfill {^cfill\[\d+\]\$} rfill {^rfill\[\d+\]\$}
    psum_out_0 {^u_lane_group0\.psum_out\[} psum_out_1 {^u_lane_group1\.psum_out\[}
  }
  bev_mapper {
    neighbor_payload {^neighbor_payload\[} cfill_payload {^cfill_payload\[}
    rfill_payload {^rfill_payload\[}
  }
}
set strips [dict get $strips $level]

# the typical corner too, for the insertion delay and the tree's power
set typical_lib_files {}
foreach vt $vt_list {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach lib [list AO_${name}_TT_nldm_211120.lib.gz INVBUF_${name}_TT_nldm_220122.lib.gz \
      OA_${name}_TT_nldm_211120.lib.gz SEQ_${name}_TT_nldm_220123.lib SIMPLE_${name}_TT_nldm_211120.lib.gz] {
    lappend typical_lib_files $lib_dir/asap7sc7p5t_$lib
  }
}
# SS and FF in one session, as the tree stage times them; the typical corner in a session of
# its own, which this script starts, since a third corner moves the port budgets' reference
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
open_corners $stage
# parasitics first, so that the port budgets' reference register is the one nearest the mean
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_clocked_constraints
# output hold is repaired in the routed ECO, so the tree stage leaves it out, as flow/cts.tcl
if {$spef eq ""} {
  set_false_path -hold -to [all_outputs]
}

# register clock pins by name, as the sign-off mean takes them (midway between early and
# late, SRAMs left out)
set arrivals [dict create]
set registers 0
set found [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict exists $found clk]} {
  dict for {pin times} [dict get $found clk] {
    set name [string map {\\ {}} [sta::get_full_name $pin]]
    dict set arrivals $name $times
    incr registers
  }
}
set names [lsort [dict keys $arrivals]]

# boundary registers as the views count them (flow/views.tcl): the first after an input and
# the last before an output, the reset, scan and strap ports left out
set boundary [dict create inputs {} outputs {}]
set ports {inputs {} outputs {}}
foreach port [get_ports *] {
  if {![regexp {^(clk|cfg_clk|rst|rst_n|cfg_rst_n|bank_id|scan_.*)(\[\d+\])?$} [get_full_name $port]]} {
    dict lappend ports [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
  }
}
# A walk through the logic by odb, since get_fanin crashed with two corners loaded.
proc boundary_walk {net forward} {
  global boundary_seen
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          lappend found [$inst getName]/CLK
        }
        continue
      }
      if {[$master isBlock] || [info exists boundary_seen($forward,[$inst getName])]} {
        continue
      }
      set boundary_seen($forward,[$inst getName]) 1
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == $forward && [set next [$other getNet]] ne "NULL" &&
            [$next getSigType] eq "SIGNAL"} {
          lappend todo $next
        }
      }
    }
  }
  return $found
}
foreach side {inputs outputs} forward {1 0} {
  foreach port [dict get $ports $side] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    foreach name [boundary_walk $net $forward] {
      set name [string map {\\ {}} $name]
      if {[dict exists $arrivals $name]} {
        dict set boundary $side $name 1
      }
    }
  }
}

# clock buffers: cells whose output carries the clock, as sign-off groups the tree's power;
# registers straight on the clk port's net mean there is no tree
set block [ord::get_db_block]
set clock_cells {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
set on_port 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne "NULL" &&
      [[[$iterm getInst] getMaster] isSequential]} {
    incr on_port
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

set failures {}
set rows {}
proc row {label args} {
  global rows
  lappend rows [list $label {*}$args]
}

set figures [dict create]
foreach corner $corners {
  set times [lmap name $names {ps [dict get $arrivals $name $corner]}]
  set all_mean [mean $times]
  set low [tcl::mathfunc::min {*}$times Inf]
  set high [tcl::mathfunc::max {*}$times -Inf]
  set distance [expr {[llength $times] ? max($high - $all_mean, $all_mean - $low) : 0.0}]
  set far ""
  foreach name $names time $times {
    if {abs($time - $all_mean) == $distance} {
      set far [regsub {/CLK$} $name {}]
      break
    }
  }
  set means {}
  dict for {strip pattern} $strips {
    set members {}
    foreach name $names time $times {
      if {[regexp $pattern $name]} {
        lappend members $time
      }
    }
    if {![llength $members]} {
      lappend failures "no register matches the strip $strip"
    }
    dict set means $strip [list [mean $members] [llength $members]]
  }
  set sides {}
  foreach side {inputs outputs} {
    set members [lmap name [lsort [dict keys [dict get $boundary $side]]] {ps [dict get $arrivals $name $corner]}]
    dict set sides $side [list [mean $members] [llength $members] [tcl::mathfunc::min {*}$members Inf] \
      [tcl::mathfunc::max {*}$members -Inf]]
  }
  set strip_means [lmap {strip entry} $means {lindex $entry 0}]
  set strip_spread [expr {[tcl::mathfunc::max {*}$strip_means] - [tcl::mathfunc::min {*}$strip_means]}]
  set leads {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [block_instances]] {
    set pin [get_pins -quiet [$inst getName]/clk]
    if {[llength $pin]} {
      set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $at clk $corner]} {
        lappend leads [expr {$all_mean - [ps [dict get $at clk $corner]]}]
      }
    }
  }
  dict set figures $corner [dict create mean $all_mean spread [expr {$high - $low}] distance $distance \
    far $far strips $means strip_spread $strip_spread leads $leads sides $sides]
  if {$corner in {slow fast}} {
    if {$distance > $distance_limit} {
      lappend failures [format "%s: %s lies %.1f ps from the mean, limit %.1f" $corner $far $distance $distance_limit]
    }
    if {$strip_spread > $strip_limit} {
      lappend failures [format "%s: strip means %.1f ps apart, limit %.1f" $corner $strip_spread $strip_limit]
    }
  }
}
if {!$registers} {
  lappend failures "no register has a propagated clk arrival"
}
if {![llength $clock_cells] || $on_port} {
  lappend failures "no clock tree: [llength $clock_cells] clock buffers, $on_port registers on the clk port's net"
}

# the tree's power at the typical corner, the clock running at the SDC's period as the
# workload runs it
set power {}
if {"typical" in $corners} {
  set power {0.0 0.0 0.0 0.0}
  set scene [sta::find_scene typical]
  foreach inst $clock_cells {
    set parts [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    set power [lmap sum $power part $parts {expr {$sum + $part}}]
  }
}
if {[info exists ::env(FIGURES)]} {
  set stream [open $::env(FIGURES) w]
  puts $stream [list $figures $power]
  close $stream
  exit 0
}
if {![info exists ::env(CORNERS)]} {
  set figures_file $out_dir/reports/clock_strips_typical.tcl
  file delete $figures_file
  catch {exec env CORNERS=typical FIGURES=$figures_file [info nameofexecutable] -no_init -no_splash \
    -threads $::env(NUM_THREADS) -exit -log $out_dir/logs/clock_strips_typical.log [info script] >@ stdout 2>@ stderr}
  if {![file readable $figures_file]} {
    utl::error FLW 162 "the typical session wrote no figures; see $out_dir/logs/clock_strips_typical.log"
  }
  set stream [open $figures_file r]
  lassign [read $stream] typical power
  close $stream
  dict set figures typical [dict get $typical typical]
  set corners [lsort -command {apply {{a b} {expr {[lsearch {slow typical fast} $a] - [lsearch {slow typical fast} $b]}}}} \
    [concat $corners typical]]
}

# the table
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out_dir/reports/clock_strips.rpt"}]
set stream [open $report w]
proc line {text} {
  global stream
  puts $stream $text
  puts $text
}
proc corner_row {label script} {
  global corners figures
  line [format "%-40s %s" $label [join [lmap corner $corners {format %10s [apply [list {corner figures} $script] $corner $figures]}] " "]]
}
line "# clock tree of $level, $stage.odb, [expr {$spef eq "" ? "placement parasitics" : "parasitics from $spef"}]"
corner_row "ps" {set corner}
corner_row "mean register arrival" {format %.1f [dict get $figures $corner mean]}
corner_row "register spread" {format %.1f [dict get $figures $corner spread]}
corner_row "largest distance from the mean" {format %.1f [dict get $figures $corner distance]}
dict for {strip pattern} $strips {
  corner_row "$strip mean ([lindex [dict get $figures [lindex $corners 0] strips $strip] 1])" \
    "format %.1f \[lindex \[dict get \$figures \$corner strips $strip\] 0\]"
}
foreach side {inputs outputs} {
  corner_row "boundary [dict get {inputs {after inputs} outputs {before outputs}} $side], mean ([lindex [dict get $figures [lindex $corners 0] sides $side] 1])" \
    "format %.1f \[lindex \[dict get \$figures \$corner sides $side\] 0\]"
  corner_row "boundary [dict get {inputs {after inputs} outputs {before outputs}} $side], least to most" \
    "format %.1f-%.1f {*}\[lrange \[dict get \$figures \$corner sides $side\] 2 3\]"
}
corner_row "strip means, largest difference" {format %.1f [dict get $figures $corner strip_spread]}
corner_row "SRAM lead on the mean, least to most" {
  set leads [dict get $figures $corner leads]
  expr {[llength $leads] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : "-"}
}
line [format "%-40s %s" "furthest register, [lindex $corners 0]" [dict get $figures [lindex $corners 0] far]]
line [format "%-40s %10d" "registers" $registers]
line [format "%-40s %10d" "clock buffers, taps and pads included" [llength $clock_cells]]
foreach corner [lsearch -all -inline -not $corners typical] {
  set slacks [corner_slacks $corner]
  line [format "%-40s %10s" "setup / hold worst, $corner" [format "%.1f / %.1f" [dict get $slacks setup_worst] [dict get $slacks hold_worst]]]
}
if {[llength $power]} {
  lassign $power internal switching leakage total
  line [format "%-40s %10.3f mW (internal %.3f, switching %.3f, leakage %.4f)" "clock tree power, typical" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
foreach failure $failures {
  line "FAIL $failure"
}
line [expr {[llength $failures] ? "clock strips: FAIL" : "clock strips: pass"}]
close $stream
exit [expr {[llength $failures] ? 1 : 0}]
