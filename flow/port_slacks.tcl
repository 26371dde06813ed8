# worst slack from the inputs and to the outputs, one line a check in ps with the port
proc write_port_slacks {path} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set lines {}
  foreach {check side direction ports} [list input_setup max -from $inputs input_hold min -from $inputs \
      output_setup max -to $outputs output_hold min -to $outputs] {
    set worst none
    set port none
    foreach path_end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set point [get_property $path_end [expr {$direction eq "-from" ? "startpoint" : "endpoint"}]]
        set port [get_full_name $point]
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
