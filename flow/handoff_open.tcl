source $::env(FLOW_DIR)/open.tcl

# The final database at one corner with that corner's SPEF, read before any constraint
# as the sign-off reads them, so that the port budgets count from the register that
# the extracted tree makes nearest the mean.
proc open_final {corner} {
  global out_dir level platform_dir lib_dir vt_list sram_lib top_blocks
  if {$corner eq "typical"} {
    source $platform_dir/liberty_suppressions.tcl
    foreach vt $vt_list {
      set name [dict get {L LVT R RVT SL SLVT} $vt]
      foreach lib [list AO_${name}_TT_nldm_211120.lib.gz INVBUF_${name}_TT_nldm_220122.lib.gz \
          OA_${name}_TT_nldm_211120.lib.gz SEQ_${name}_TT_nldm_220123.lib SIMPLE_${name}_TT_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
      }
    }
    read_liberty $sram_lib
    foreach block $top_blocks {
      read_liberty $::env(BLOCKS_DIR)/$block/$block.typical.lib
    }
    read_db $out_dir/final.odb
    set_wire_estimates
  } else {
    open_stage final $corner
  }
  read_spef $out_dir/views/$level.$corner.spef
}

# The top's port budgets in the hand-off count from flat timing's reference edges, which
# flow/flat_timing.tcl writes into its report of the corner and mode:
# {commit {clock {pin late early midway mean}}}
proc read_flat_edges {path corner mode} {
  if {![file readable $path]} {
    utl::error FLW 124 "no flat timing report $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {[regexp -line {^FLAT-ERROR (.*)$} $text -> message] || ![regexp -line {^## end$} $text]} {
    utl::error FLW 125 "$path is no complete flat timing report"
  }
  if {![regexp -line {^corner (\S+), mode (\S+), constraints } $text -> found_corner found_mode] \
      || $found_corner ne $corner || $found_mode ne $mode} {
    utl::error FLW 126 "$path is not flat timing of the $corner corner in $mode mode"
  }
  if {![regexp -line {^commit (\S+)$} $text -> commit]} {
    utl::error FLW 127 "$path names no commit"
  }
  if {![regexp {\n## reference edges\n(.*?)\n## } $text -> rows]} {
    utl::error FLW 128 "$path has no reference edges"
  }
  set edges [dict create]
  foreach row [split $rows \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)$} $row -> clock late early midway mean pin]} {
      dict set edges $clock [list $pin $late $early $midway $mean]
    }
  }
  return [list $commit $edges]
}

# the propagated late and early arrival, less the ideal edge, at a reference pin
proc reference_arrivals {pin clock} {
  set reaching [lmap found [get_property $pin clocks] {get_property $found name}]
  if {$reaching ne [list $clock]} {
    utl::error FLW 123 "[get_full_name $pin] is clocked by [join $reaching {, }], not by $clock alone"
  }
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  return [list [expr {[get_property $pin arrival_max_rise] - $edge_time}] [expr {[get_property $pin arrival_min_rise] - $edge_time}]]
}
