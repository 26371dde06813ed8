source $::env(FLOW_DIR)/settings/common.tcl
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set top bev_fuser
set partition_instances {
  u_mapper bev_mapper
  u_bank0 bev_bank
  u_bank1 bev_bank
  u_bank2 bev_bank
  u_bank3 bev_bank
}
set arrival_spread_max 30.0
set boundary_skew_max 10.0

file delete -force $report_file $report_file.failed
set report [open $report_file.new w]
set sections {}

proc fail {message} {
  global report report_file
  puts "FLAT-ERROR $message"
  puts $report "FLAT-ERROR $message"
  close $report
  file rename -force $report_file.new $report_file.failed
  exit 1
}

proc line {text} {
  global report
  puts $report $text
  puts $text
}

proc section {name} {
  global sections
  lappend sections $name
  line ""
  line "## $name"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# a command whose log must carry no warning or error of the given kinds
proc run_checked {label command patterns} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "$label: $message"
  }
  foreach pattern $patterns {
    set hits [regexp -all -line -inline $pattern $log]
    if {[llength $hits]} {
      fail "$label: [lindex $hits 0] ([llength $hits] such lines)"
    }
  }
  return $log
}

proc input_files {variable} {
  set files [dict create]
  foreach entry $::env($variable) {
    lassign [split $entry =] level path
    if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
      fail "$variable: no readable file for $level ($path)"
    }
    dict set files $level $path
  }
  foreach level [list $::top bev_mapper bev_bank] {
    if {![dict exists $files $level]} {
      fail "$variable names no file for $level"
    }
  }
  return $files
}

proc main {} {
  global corner mode top partition_instances ideal_clocks sections
  global arrival_spread_max boundary_skew_max

  if {$corner ni {slow typical fast} || $mode ni {func shift}} {
    fail "corner $corner or mode $mode unknown"
  }
  set netlists [input_files FLAT_NETLISTS]
  set spefs [input_files FLAT_SPEFS]
  set sdc constraints/$top.$mode.sdc
  if {![file readable $sdc]} {
    fail "no constraints $sdc"
  }

  if {[catch {exec git rev-parse HEAD} commit] || [catch {exec git status --porcelain --untracked-files=no} changes]} {
    fail "no commit: $commit"
  }
  if {$changes ne ""} {
    append commit -dirty
  }

  section inputs
  line "corner $corner, mode $mode, constraints $sdc"
  line "commit $commit"
  foreach level [dict keys $netlists] {
    line "$level netlist [dict get $netlists $level]"
    line "$level parasitics [dict get $spefs $level]"
  }
  if {$ideal_clocks} {
    line "clocks ideal: development figures, no tree in some level"
  } else {
    line "clocks propagated"
  }

  # libraries of one corner
  if {$corner eq "typical"} {
    set libraries {}
    foreach vt $::vt_list {
      set name [dict get {L LVT R RVT SL SLVT} $vt]
      foreach file [list AO_${name}_TT_nldm_211120.lib.gz INVBUF_${name}_TT_nldm_220122.lib.gz \
          OA_${name}_TT_nldm_211120.lib.gz SEQ_${name}_TT_nldm_220123.lib SIMPLE_${name}_TT_nldm_211120.lib.gz] {
        lappend libraries $::lib_dir/asap7sc7p5t_$file
      }
    }
    lappend libraries $::sram_lib
  } else {
    set libraries [concat [set ::${corner}_lib_files] [list $::sram_lib]]
  }
  foreach library $libraries {
    run_checked "read_liberty $library" [list read_liberty $library] {{^Error.*}}
  }

  # hierarchy
  foreach level [list $top bev_mapper bev_bank] {
    run_checked "read_verilog $level" [list read_verilog [dict get $netlists $level]] {{^Error.*}}
  }
  # tap and filler cells have no timing model and stay empty boxes
  run_checked "link_design" [list link_design $top] \
    {{^Error.*} {^Warning.*module (?!TAPCELL_|FILLER|DECAP)\S+ not found.*} {^Warning.*unknown.*}}
  foreach {name module} $partition_instances {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $module} {
      fail "$name is not an instance of $module"
    }
    if {![get_property $cell is_hierarchical]} {
      fail "$name is a leaf cell, not the netlist of $module"
    }
  }

  # parasitics, each partition copy under its instance
  run_checked "read_spef $top" [list read_spef [dict get $spefs $top]] {{^Error.*} {^Warning.*}}
  foreach {name module} $partition_instances {
    run_checked "read_spef $name" [list read_spef -path $name [dict get $spefs $module]] {{^Error.*} {^Warning.*}}
  }

  # constraints
  set ::clock_tree_built [expr {!$ideal_clocks}]
  run_checked "read_sdc $sdc" [list read_sdc $sdc] {{^Error.*} {^Warning.*not found.*}}

  section annotation
  set log [run_checked "parasitic annotation" {report_parasitic_annotation -report_unannotated} {}]
  if {[llength [regexp -all -line -inline {^Found \d+ (?:partially )?unannotated drivers} $log]] != 2} {
    fail "parasitic annotation report not understood"
  }
  # outputs that drive no net, such as the tree's dummy loads, have nothing to annotate
  set unannotated {}
  set dangling 0
  foreach {all name} [regexp -all -line -inline {^ (\S+)$} $log] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      fail "annotation report names $name, which is no pin or port"
    }
    if {![drives_load $pin]} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  }
  line "drivers without parasitics: [llength $unannotated], outputs that drive nothing: $dangling"
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
  }

  section slack
  foreach {check side} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $side]]
    set total [ps [sta::total_negative_slack_cmd $side]]
    if {![string is double -strict $worst] || abs($worst) > 1e9} {
      fail "no $check slack, nothing is constrained"
    }
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    line [format "%-5s worst %8.1f ps  tns %10.1f ps  at %s" $check $worst $total [get_full_name [$end pin]]]
  }

  section "clock arrival"
  if {$ideal_clocks} {
    set arrivals [dict create]
    line "clocks ideal, arrivals and skew not measured"
  } else {
    set arrivals [register_arrivals]
    clock_arrival_report $arrivals
  }

  section "reference edges"
  reference_edge_report $sdc

  section buses
  set skews [bus_report $arrivals]

  section "boundary skew"
  boundary_skew_report $skews $arrivals

  section "sram inputs"
  sram_input_report $arrivals

  set expected {inputs annotation slack "clock arrival" "reference edges" buses "boundary skew" "sram inputs"}
  foreach name $expected {
    if {$name ni $sections} {
      fail "section $name missing"
    }
  }
  line ""
  line "## end"
}

# whether a driver reaches any load in the timing graph
proc drives_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    if {$found} {
      return 1
    }
  }
  return 0
}

# level of a hierarchical instance name
proc level_of {name} {
  foreach {instance module} $::partition_instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# clock and latency of each register's rising clock edge, midway between early and late
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || $path eq ""} {
        continue
      }
      lappend times [ps [$path arrival]]
    }
    if {[llength $times] != 2} {
      continue
    }
    set name [get_full_name [$pin instance]]
    set cell [get_property [$pin instance] ref_name]
    set kind [expr {$cell eq $::sram_master ? "sram" : ([string match ICG* $cell] ? "gate" : "register")}]
    dict set arrivals $name [list [level_of $name] $kind [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
  }
  if {![dict size $arrivals]} {
    fail "no register clock arrival found"
  }
  return $arrivals
}

proc clock_arrival_report {arrivals} {
  global arrival_spread_max
  set sum 0.0
  set count 0
  dict for {name entry} $arrivals {
    lassign $entry level kind time
    if {$kind eq "register"} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  line [format "clk, %d registers in both levels, mean arrival %.1f ps, target within %.0f ps of it" $count $mean $arrival_spread_max]
  line [format "%-9s %-8s %7s %8s %8s %8s %10s %8s  %s" level kind count mean min max "off mean" outside "earliest, latest"]
  set worst_off 0.0
  foreach level [concat top [dict keys $::partition_instances]] {
    foreach kind {register gate sram} {
      set times {}
      set names {}
      dict for {name entry} $arrivals {
        if {[lindex $entry 0] eq $level && [lindex $entry 1] eq $kind} {
          lappend times [lindex $entry 2]
          lappend names $name
        }
      }
      if {![llength $times]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set off [expr {max($high - $mean, $mean - $low)}]
      set outside 0
      foreach time $times {
        if {abs($time - $mean) > $arrival_spread_max} {
          incr outside
        }
      }
      if {$kind eq "register"} {
        set worst_off [expr {max($worst_off, $off)}]
      }
      line [format "%-9s %-8s %7d %8.1f %8.1f %8.1f %10.1f %8d  %s, %s" $level $kind [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high $off $outside \
        [lindex $names [lsearch -real -exact $times $low]] [lindex $names [lsearch -real -exact $times $high]]]
    }
  }
  line [format "registers off the mean: %.1f ps, %s" $worst_off [expr {$worst_off <= $arrival_spread_max ? "within target" : "over target"}]]
}

# links by the partition pins that they cross, one row each
proc bus_list {} {
  set buses {
    {psum bank0-bank1 {u_bank1/psum_in*}}
    {psum bank1-bank2 {u_bank2/psum_in*}}
    {psum bank2-bank3 {u_bank3/psum_in*}}
    {psum bank3-top {u_bank3/psum_out*}}
    {nbr mapper-bank0 {u_mapper/nbr_out*}}
    {nbr bank0-bank1 {u_bank1/nbr_in*}}
    {nbr bank1-bank2 {u_bank2/nbr_in*}}
    {nbr bank2-bank3 {u_bank3/nbr_in*}}
    {nbr bank3-top {u_bank3/nbr_out*}}
    {rfill top-mapper {u_mapper/rfill_in*}}
    {rfill mapper-bank0 {u_mapper/rfill_out*}}
    {rfill bank0-bank1 {u_bank1/rfill_in*}}
    {rfill bank1-bank2 {u_bank2/rfill_in*}}
    {rfill bank2-bank3 {u_bank3/rfill_in*}}
    {cfill top-mapper {u_mapper/cfill_in*}}
    {cfill mapper-bank0 {u_mapper/cfill_out*}}
    {cfill bank0-bank1 {u_bank1/cfill_in*}}
    {cfill bank1-bank2 {u_bank2/cfill_in*}}
    {cfill bank2-bank3 {u_bank3/cfill_in*}}
    {cfill bank3-top {u_bank3/cfill_out*}}
    {req top-mapper {u_mapper/req_valid u_mapper/req_coord* u_mapper/req_offset* u_mapper/req_tag*}}
    {req mapper-top {u_mapper/req_ready}}
    {csr top-mapper {u_mapper/csr_valid u_mapper/csr_write u_mapper/csr_addr* u_mapper/csr_wdata*}}
    {csr mapper-top {u_mapper/csr_ack u_mapper/csr_rdata*}}
    {reset top-mapper {u_mapper/rst}}
    {reset top-bank0 {u_bank0/rst}}
    {reset top-bank1 {u_bank1/rst}}
    {reset top-bank2 {u_bank2/rst}}
    {reset top-bank3 {u_bank3/rst}}
    {status bank0-top {u_bank0/rad_fill_conflict}}
    {status bank1-top {u_bank1/rad_fill_conflict}}
    {status bank2-top {u_bank2/rad_fill_conflict}}
    {status bank3-top {u_bank3/rad_fill_conflict}}
    {scan top-mapper {u_mapper/scan_in*}}
    {scan mapper-bank0 {u_bank0/scan_in*}}
    {scan bank0-bank1 {u_bank1/scan_in*}}
    {scan bank1-bank2 {u_bank2/scan_in*}}
    {scan bank2-bank3 {u_bank3/scan_in*}}
    {scan bank3-top {u_bank3/scan_out*}}
  }
  return $buses
}

# In shift mode scan_en selects every scan input, so functional buses carry no path
# and only the scan links and the reset must have one.
proc bus_required {name} {
  if {$::mode eq "func"} {
    return [expr {$name ne "scan"}]
  }
  return [expr {$name in {scan reset}}]
}

# setup and hold through each link; returns the pins of the links that carry a path
proc bus_report {arrivals} {
  line [format "%-7s %-14s %5s %9s %9s  %s" bus edge pins setup hold "worst setup endpoint"]
  set timed [dict create]
  foreach bus [bus_list] {
    lassign $bus name edge patterns
    set pins {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $pattern]
      if {![llength $matched]} {
        fail "bus $name $edge: no pin matches $pattern"
      }
      lappend pins {*}$matched
    }
    set figures {}
    set endpoint -
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
      set worst {}
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set slack [ps [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          if {$side eq "max"} {
            set endpoint [get_full_name [$end pin]]
          }
        }
      }
      lappend figures $worst
    }
    lassign $figures setup hold
    if {$setup eq "" || $hold eq ""} {
      if {[bus_required $name]} {
        fail "bus $name $edge has no constrained path"
      }
      line [format "%-7s %-14s %5d %9s %9s  %s" $name $edge [llength $pins] - - "no path in $::mode mode"]
      dict set timed "$name $edge" {}
      continue
    }
    line [format "%-7s %-14s %5d %9.1f %9.1f  %s" $name $edge [llength $pins] $setup $hold $endpoint]
    dict set timed "$name $edge" $pins
  }
  return $timed
}

# clk registers on either side of a pin, as {launch capture} instance names
proc pin_registers {pin arrivals} {
  set sides {}
  foreach found [list [get_fanin -to $pin -flat -startpoints_only] [get_fanout -from $pin -flat -endpoints_only]] {
    set names {}
    foreach point $found {
      if {[catch {get_full_name [$point instance]} name] || $name eq ""} {
        continue
      }
      if {[dict exists $arrivals $name] && [lindex [dict get $arrivals $name] 1] eq "register"} {
        dict set names $name 1
      }
    }
    lappend sides [dict keys $names]
  }
  return $sides
}

# Every register pair that a link joins counts, not only the pair on the worst hold
# path, so a pin's launch and capture registers are paired in full. The pairs of a
# pin are all timed paths, because fanin and fanout follow no disabled or constant arc.
proc boundary_skew_report {timed arrivals} {
  global boundary_skew_max
  if {![dict size $arrivals]} {
    line "boundary register skew not measured"
    return
  }
  line "capture less launch arrival of every clk register pair across a link, ps"
  line [format "%-7s %-14s %7s %7s %9s %9s  %s" bus edge launch capture least greatest "worst pair, launch > capture"]
  set worst_skew 0.0
  set worst_link -
  set linked_nets [dict create]
  dict for {link pins} $timed {
    foreach pin $pins {
      dict set linked_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set launches [dict create]
    set captures [dict create]
    set least {}
    set greatest {}
    foreach pin $pins {
      lassign [pin_registers $pin $arrivals] launch capture
      if {![llength $launch] || ![llength $capture]} {
        continue
      }
      foreach name $launch {
        dict set launches $name 1
      }
      foreach name $capture {
        dict set captures $name 1
      }
      set launch_times [lmap name $launch {lindex [dict get $arrivals $name] 2}]
      set capture_times [lmap name $capture {lindex [dict get $arrivals $name] 2}]
      set low [expr {[tcl::mathfunc::min {*}$capture_times] - [tcl::mathfunc::max {*}$launch_times]}]
      set high [expr {[tcl::mathfunc::max {*}$capture_times] - [tcl::mathfunc::min {*}$launch_times]}]
      if {$least eq "" || $low < [lindex $least 0]} {
        set least [list $low [lindex $launch [lsearch -real -exact $launch_times [tcl::mathfunc::max {*}$launch_times]]] \
          [lindex $capture [lsearch -real -exact $capture_times [tcl::mathfunc::min {*}$capture_times]]]]
      }
      if {$greatest eq "" || $high > [lindex $greatest 0]} {
        set greatest [list $high [lindex $launch [lsearch -real -exact $launch_times [tcl::mathfunc::min {*}$launch_times]]] \
          [lindex $capture [lsearch -real -exact $capture_times [tcl::mathfunc::max {*}$capture_times]]]]
      }
    }
    lassign [split $link] name edge
    if {$least eq ""} {
      line [format "%-7s %-14s %7d %7d %9s %9s  %s" $name $edge [dict size $launches] [dict size $captures] - - \
        [expr {[llength $pins] ? "no clk register on both sides" : "no path in $::mode mode"}]]
      continue
    }
    set worst [expr {abs([lindex $least 0]) > abs([lindex $greatest 0]) ? $least : $greatest}]
    line [format "%-7s %-14s %7d %7d %9.1f %9.1f  %s > %s" $name $edge [dict size $launches] [dict size $captures] \
      [lindex $least 0] [lindex $greatest 0] [lindex $worst 1] [lindex $worst 2]]
    if {abs([lindex $worst 0]) > $worst_skew} {
      set worst_skew [expr {abs([lindex $worst 0])}]
      set worst_link $link
    }
  }
  set counted [boundary_pin_report $linked_nets $arrivals]
  line [format "boundary register skew over %d links: %.1f ps at %s, %s" [dict size $timed] $worst_skew $worst_link \
    [expr {$worst_skew <= $boundary_skew_max ? "within target" : "over target"}]]
}

# every partition pin other than the clock lies on a link's net or joins no clk registers
proc boundary_pin_report {linked_nets arrivals} {
  set counts [dict create linked 0 clock 0 open 0 unlinked 0]
  foreach {instance module} $::partition_instances {
    foreach pin [get_pins $instance/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {[regsub {^.*/} [get_full_name $pin] {}] in {clk cfg_clk}} {
        dict incr counts clock
      } elseif {[llength $net] && [dict exists $linked_nets [get_full_name $net]]} {
        dict incr counts linked
      } else {
        lassign [pin_registers $pin $arrivals] launch capture
        if {[llength $launch] && [llength $capture]} {
          fail "[get_full_name $pin] joins clk registers across the boundary but lies on no link, such as [lindex $launch 0] > [lindex $capture 0]"
        }
        dict incr counts open
      }
    }
  }
  line [format "partition pins: %d on a link's net, %d clock, %d joining no clk registers" \
    [dict get $counts linked] [dict get $counts clock] [dict get $counts open]]
}

# The port budgets count from the register that at_mean_arrival picks in this session,
# where both levels are netlists. Its arrivals are written for the top's hand-off SDCs.
proc reference_edge_report {sdc} {
  set stream [open $sdc r]
  set text [read $stream]
  close $stream
  set edges [regexp -all -line -inline {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text]
  if {![llength $edges]} {
    fail "$sdc takes no port budget from at_mean_arrival"
  }
  line "the register nearest the mean arrival of both levels, as at_mean_arrival picks it, ps from the ideal edge"
  line [format "%-8s %9s %9s %9s %9s  %s" clock late early midway mean register]
  foreach {all variable clock} $edges {
    if {![info exists ::$variable]} {
      fail "$sdc sets no \$$variable"
    }
    set words [set ::$variable]
    if {![dict exists $words -reference_pin]} {
      line [format "%-8s %9s %9s %9s %9s  %s" $clock - - - - "ideal clock, no reference register"]
      continue
    }
    set pin [dict get $words -reference_pin]
    set edge_time [ps [[sta::find_clock $clock] time rise]]
    set late [expr {[get_property $pin arrival_max_rise] - $edge_time}]
    set early [expr {[get_property $pin arrival_min_rise] - $edge_time}]
    line [format "%-8s %9.3f %9.3f %9.3f %9.3f  %s" $clock $late $early [expr {($late + $early) / 2.0}] \
      [mean_clock_arrival $clock] [get_full_name $pin]]
  }
}

# setup and hold into the SRAMs by level and pin group, with the SRAMs' clock lead on
# the mean register arrival; the SRAM model is typical-only, so these are estimates
proc sram_input_report {arrivals} {
  line [format "%-9s %-10s %5s %9s %9s %9s  %s" level pins count setup hold "lead" "worst setup endpoint"]
  line "lead: earliest and latest SRAM clock ahead of the level's mean register arrival, ps"
  foreach level [concat top [dict keys $::partition_instances]] {
    set srams {}
    set sum 0.0
    set count 0
    dict for {name entry} $arrivals {
      if {[lindex $entry 0] ne $level} {
        continue
      }
      if {[lindex $entry 1] eq "sram"} {
        lappend srams $name
      } elseif {[lindex $entry 1] eq "register"} {
        set sum [expr {$sum + [lindex $entry 2]}]
        incr count
      }
    }
    if {![llength $srams]} {
      continue
    }
    # lead on the mean arrival of the level's own registers
    set mean [expr {$sum / $count}]
    set leads [lmap name $srams {expr {$mean - [lindex [dict get $arrivals $name] 2]}}]
    set lead [format "%.0f/%.0f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    foreach {group pattern} {address addr_in* data wd_in* enables {we_in ce_in}} {
      set pins {}
      foreach sram $srams {
        foreach name $pattern {
          lappend pins {*}[get_pins -quiet $sram/$name]
        }
      }
      if {![llength $pins]} {
        fail "no $group pin on the SRAMs of $level"
      }
      set figures {}
      set endpoint -
      foreach side {max min} {
        set worst {}
        foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
          if {[$end is_unconstrained]} {
            continue
          }
          set slack [ps [$end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            if {$side eq "max"} {
              set endpoint [get_full_name [$end pin]]
            }
          }
        }
        lappend figures $worst
      }
      if {"" in $figures} {
        if {$::mode eq "func"} {
          fail "no constrained path into the $group pins of the SRAMs of $level"
        }
        line [format "%-9s %-10s %5d %9s %9s %9s  %s" $level $group [llength $pins] - - $lead "no path in $::mode mode"]
        continue
      }
      line [format "%-9s %-10s %5d %9.1f %9.1f %9s  %s" $level $group [llength $pins] {*}$figures $lead $endpoint]
    }
  }
}

if {[catch main message]} {
  fail "stopped: $message"
}
close $report
file rename -force $report_file.new $report_file
exit 0
