source $::env(FLOW_DIR)/settings/common.tcl
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_FIGURES)
set partitions {bev_mapper bev_bank}

proc fail {message} {
  puts "VIEW-ERROR $message"
  exit 1
}

# one input and one output of each interface with its clock, each the bit of its bus
# with the largest setup or clock-to-output arc in the slow views of the 9fc8632 build
set interface_pins {
  bev_bank {
    nbr {nbr_in[53] nbr_out[35] clk}
    cfill {cfill_in[97] cfill_out[1] clk}
    rfill {rfill_in[204] rfill_out[134] clk}
    psum {psum_in[54] psum_out[268] clk}
  }
  bev_mapper {
    req {req_valid req_ready clk}
    rfill {rfill_in[15] rfill_out[172] clk}
    cfill {cfill_in[132] cfill_out[124] clk}
    nbr {- nbr_out[93] clk}
    csr {csr_valid csr_rdata[13] clk}
  }
  bev_fuser {
    req {req_valid req_ready clk}
    rad_fill {rad_fill_data[15] - clk}
    cam_fill {cam_fill_data[127] - clk}
    out {- out_data[269] clk}
    reg {reg_addr[4] reg_rdata[11] cfg_clk}
  }
}

proc typical_lib_files {} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    set name [dict get {L LVT R RVT SL SLVT} $vt]
    foreach lib [list AO_${name}_TT_nldm_211120.lib.gz INVBUF_${name}_TT_nldm_220122.lib.gz \
        OA_${name}_TT_nldm_211120.lib.gz SEQ_${name}_TT_nldm_220123.lib SIMPLE_${name}_TT_nldm_211120.lib.gz] {
      lappend files $lib_dir/asap7sc7p5t_$lib
    }
  }
  return $files
}

proc input_files {variable} {
  set files [dict create]
  foreach entry $::env($variable) {
    lassign [split $entry =] name path
    if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
      fail "$variable: no readable file for $name ($path)"
    }
    dict set files $name $path
  }
  if {![dict exists $files $::level]} {
    fail "$variable names no file for $::level"
  }
  return $files
}

# a command whose log must carry no error
proc run_checked {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    fail "$label: $message"
  }
  if {[regexp -line {^Error.*} $log hit]} {
    fail "$label: $hit"
  }
  return $log
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc main {} {
  global level corner figures_file partitions interface_pins slow_lib_files fast_lib_files sram_lib sram_master

  if {$corner ni {slow typical fast} || ![dict exists $interface_pins $level]} {
    fail "level $level or corner $corner unknown"
  }
  file delete -force $figures_file
  set netlists [input_files CHECK_NETLISTS]
  set spefs [input_files CHECK_SPEFS]
  set sdc constraints/$level.func.sdc
  if {![file readable $sdc]} {
    fail "no constraints $sdc"
  }

  # libraries, netlists and parasitics
  set libraries [expr {$corner eq "typical" ? [typical_lib_files] : [set ${corner}_lib_files]}]
  foreach library [concat $libraries [list $sram_lib]] {
    run_checked "read_liberty $library" [list read_liberty $library]
  }
  dict for {name netlist} $netlists {
    run_checked "read_verilog $name" [list read_verilog $netlist]
  }
  run_checked "link_design $level" [list link_design $level]
  run_checked "read_spef $level" [list read_spef [dict get $spefs $level]]
  foreach inst [get_cells *] {
    set module [get_property $inst ref_name]
    if {$module ni $partitions} {
      continue
    }
    if {![get_property $inst is_hierarchical] || ![dict exists $spefs $module]} {
      fail "[get_full_name $inst] is no netlist of $module with its parasitics"
    }
    run_checked "read_spef [get_full_name $inst]" [list read_spef -path [get_full_name $inst] [dict get $spefs $module]]
  }

  # The clocks, the scan mode and the load of the constraints, without derates and
  # uncertainty, which write_timing_model leaves out of the view as well.
  set stream [open $sdc r]
  set lines [split [read $stream] \n]
  close $stream
  set load ""
  foreach line $lines {
    if {[regexp {^\s*(create_clock|set_case_analysis)\M} $line]} {
      run_checked $line $line
    } elseif {[regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $line -> value]} {
      set load $value
    }
  }
  if {![llength [all_clocks]] || $load eq ""} {
    fail "$sdc gives no clock or no set_load on all outputs"
  }
  set_load $load [all_outputs]
  set_propagated_clock [all_clocks]
  source /opt/signoff/sdc.tcl

  set figures [open $figures_file.new w]
  puts $figures "level $level"
  puts $figures "corner $corner"
  puts $figures "load $load"
  foreach clock [all_clocks] {
    puts $figures [format "period %s %.3f" [get_name $clock] [get_property $clock period]]
  }

  # bus pins, each timed from or to the clock edge at its clock pin
  set inputs {}
  set outputs {}
  dict for {bus entry} [dict get $interface_pins $level] {
    lassign $entry input output clock
    foreach {name kind} [list $input input $output output] {
      if {$name eq "-"} {
        continue
      }
      set port [get_ports -quiet $name]
      if {[llength $port] != 1 || [get_property $port direction] ne $kind} {
        fail "$level has no $kind port $name"
      }
      if {$kind eq "input"} {
        set_input_delay 0 -clock $clock $port
        lappend inputs $bus $name $clock
      } else {
        set_output_delay 0 -clock $clock $port
        lappend outputs $bus $name $clock
      }
    }
  }

  # clock tree: the earliest and latest arrival at every register, clock gates and
  # SRAMs aside, from the clock's pin
  sta::worst_slack_cmd max
  set tree [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || $cell eq $sram_master} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set clocks {}
    foreach edge {rise fall} {
      foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
          lassign $key clock - source
          if {$source ne $edge} {
            continue
          }
          set time [ps $time]
          if {![dict exists $tree $clock $edge $side] ||
              ($side eq "min" ? $time < [lindex [dict get $tree $clock $edge $side] 0]
                              : $time > [lindex [dict get $tree $clock $edge $side] 0])} {
            dict set tree $clock $edge $side [list $time [get_full_name $pin]]
          }
          if {$clock ni $clocks} {
            lappend clocks $clock
            dict incr counts $clock
          }
        }
      }
    }
  }
  if {![dict size $tree]} {
    fail "no register clock arrival found"
  }
  dict for {clock entry} $tree {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    puts $figures "registers $port [dict get $counts $clock]"
    foreach edge {rise fall} {
      foreach side {min max} {
        if {![dict exists $entry $edge $side]} {
          fail "no $edge $side arrival of $clock"
        }
        lassign [dict get $entry $edge $side] time sink
        puts $figures [format "tree %s %s %s %.3f %s" $port $edge $side $time $sink]
      }
    }
  }

  # setup at an input as the view gives it: the capture period less the slack with the
  # input switching at the clock edge
  foreach {bus name clock} $inputs {
    set end [lindex [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$end eq "" || [$end is_unconstrained]} {
      fail "no constrained path from $name"
    }
    set edge [$end target_clk_edge]
    if {[get_name [$edge clock]] ne $clock || [$edge transition] ne "^"} {
      fail "$name is captured by [get_name [$edge clock]] [$edge transition], not the rising $clock"
    }
    set setup [expr {[get_property [$edge clock] period] - [ps [$end slack]]}]
    puts $figures [format "setup %s %s %s %.3f %s" $bus $name $clock $setup [get_full_name [$end pin]]]
  }

  # clock to output: the latest arrival at the output after the clock edge
  foreach {bus name clock} $outputs {
    set end [lindex [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$end eq "" || [$end is_unconstrained]} {
      fail "no constrained path to $name"
    }
    set start [[$end path] start_path]
    puts $figures [format "output %s %s %s %.3f %s" $bus $name $clock [ps [$end data_arrival_time]] \
      [get_full_name [$start pin]]]
  }
  puts $figures "end"
  close $figures
  file rename -force $figures_file.new $figures_file
}

if {[catch main message]} {
  fail "stopped: $message"
}
exit 0
