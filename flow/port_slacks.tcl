# worst slack from the inputs and to the outputs, one line a check in ps with the port
# With shifts ({clock {late early}}), each port's budget counts from an edge that lies
# that much later than the reference pin of the constraints: an input delay grows by
# it and an output delay shrinks, the late edge for -max and the early one for -min.
proc write_port_slacks {path {shifts {}}} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set lines {}
  foreach {check side direction ports} [list input_setup max -from $inputs input_hold min -from $inputs \
      output_setup max -to $outputs output_hold min -to $outputs] {
    set worst none
    set port none
    set groups [expr {[dict size $shifts] ? $ports : [list $ports]}]
    foreach group $groups {
      foreach path_end [find_timing_paths $direction $group -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {[dict size $shifts]} {
          set clock [get_property $path_end [expr {$direction eq "-from" ? "startpoint_clock" : "endpoint_clock"}]]
          set name [expr {$clock in {NULL ""} ? "" : [get_name $clock]}]
          if {[dict exists $shifts $name]} {
            set shift [lindex [dict get $shifts $name] [expr {$side eq "max" ? 0 : 1}]]
            set sign [expr {($direction eq "-from") == ($side eq "max") ? -1 : 1}]
            set slack [format %.6f [expr {$slack + $sign * $shift}]]
          }
        }
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set point [get_property $path_end [expr {$direction eq "-from" ? "startpoint" : "endpoint"}]]
          set port [get_full_name $point]
        }
      }
    }
    lappend lines "$check $worst $port"
  }
  set stream [open $path.new w]
  puts $stream [join $lines \n]
  close $stream
  file rename -force $path.new $path
  puts [join $lines \n]
}
