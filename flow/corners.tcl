set corners {slow fast}

# hold slack kept at repair for the top's flat timing and for routing
set hold_repair_margin 10.0

# Both corners in one session, for repair. Views and sign-off figures come from
# sessions with one corner, because several loaded corners mix clock latencies.
proc open_corners {name} {
  global corners sram_lib top_blocks platform_dir out_dir
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  foreach corner $corners {
    global ${corner}_lib_files
    foreach lib [concat [set ${corner}_lib_files] [list $sram_lib]] {
      read_liberty -corner $corner $lib
    }
    set suffix [expr {$corner eq "slow" ? "" : ".$corner"}]
    foreach block $top_blocks {
      read_liberty -corner $corner $::env(BLOCKS_DIR)/$block/$block$suffix.lib
    }
  }
  read_db $out_dir/$name.odb
  set_wire_estimates
}

proc corner_slacks {corner} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach {key side} {setup max hold min} {
    lappend figures ${key}_wns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    lappend figures ${key}_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend figures ${key}_worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  }
  return $figures
}

# worst and total negative slack at each loaded corner, in ps
proc report_corner_slacks {file {title ""}} {
  global corners
  set stream [open $file a]
  if {$title ne ""} {
    puts $stream "# $title"
  }
  foreach corner $::corners {
    set figures [corner_slacks $corner]
    set line [format "%-6s setup worst %7.1f tns %9.1f   hold worst %7.1f tns %9.1f" $corner \
      [dict get $figures setup_worst] [dict get $figures setup_tns] \
      [dict get $figures hold_worst] [dict get $figures hold_tns]]
    puts $stream $line
    puts $line
  }
  close $stream
}

# clock tree figures: mean register arrival, latency and skew at each loaded corner
proc report_clock_tree {file clock} {
  set stream [open $file a]
  foreach corner $::corners {
    set line [format "%-6s mean register arrival %.1f ps" $corner [mean_clock_arrival $clock $corner]]
    puts $stream $line
    puts $line
    utl::redirectStringBegin
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    set log [utl::redirectStringEnd]
    puts -nonewline $stream $log
    puts -nonewline $log
  }
  close $stream
}

# Functional mode holds scan_en at 0 and shift mode runs at 10 ns, so no setup
# path from it is real at the functional period. Its hold paths stay timed.
proc release_scan_enable {} {
  free_scan_enable
  set port [get_ports -quiet scan_en]
  if {[llength $port]} {
    set_false_path -setup -from $port
  }
}

# constraints again once the tree is built, so that port budgets count from
# the mean register arrival
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  release_scan_enable
}
