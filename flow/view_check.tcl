source $::env(FLOW_DIR)/settings/common.tcl
set kind $::env(CHECK_KIND)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set partitions {bev_mapper bev_bank}

proc fail {message} {
  puts "VIEW-ERROR $message"
  exit 1
}

# the ports of each interface, by direction
# The scan interface counts only the chains' data pins, since scan_en is held by case
# analysis in both modes.
set interfaces {
  bev_bank {
    nbr {in {nbr_in*} out {nbr_out*}}
    cfill {in {cfill_in*} out {cfill_out*}}
    rfill {in {rfill_in*} out {rfill_out*}}
    psum {in {psum_in*} out {psum_out*}}
    scan {in {scan_in*} out {scan_out*}}
  }
  bev_mapper {
    req {in {req_valid req_coord* req_offset* req_tag*} out {req_ready}}
    rfill {in {rfill_in*} out {rfill_out*}}
    cfill {in {cfill_in*} out {cfill_out*}}
    nbr {out {nbr_out*}}
    csr {in {csr_valid csr_write csr_addr* csr_wdata*} out {csr_ack csr_rdata*}}
    scan {in {scan_in*} out {scan_out*}}
  }
  bev_fuser {
    req {in {req_valid req_coord* req_offset* req_tag*} out {req_ready}}
    rad_fill {in {rad_fill_*}}
    cam_fill {in {cam_fill_*}}
    out {out {out_*}}
    reg {in {reg_req reg_write reg_addr* reg_wdata*} out {reg_ack reg_rdata*}}
    scan {in {scan_in*} out {scan_out*}}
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

proc readable {variable} {
  set path $::env($variable)
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    fail "$variable: no readable file $path"
  }
  return $path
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

# a command whose log must carry no line of the given patterns
proc run_checked {label command {patterns {{^Error.*}}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    fail "$label: $message"
  }
  foreach pattern $patterns {
    if {[regexp -line $pattern $log hit]} {
      fail "$label: $hit"
    }
  }
  return $log
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc read_libraries {} {
  global corner sram_lib slow_lib_files fast_lib_files
  set libraries [expr {$corner eq "typical" ? [typical_lib_files] : [set ${corner}_lib_files]}]
  foreach library [concat $libraries [list $sram_lib]] {
    run_checked "read_liberty $library" [list read_liberty $library]
  }
}

# the level's netlist and parasitics, the top with each partition's under its instances
proc read_database {} {
  global level partitions
  set netlists [input_files CHECK_NETLISTS]
  set spefs [input_files CHECK_SPEFS]
  dict for {name netlist} $netlists {
    run_checked "read_verilog $name" [list read_verilog $netlist]
  }
  # tap and filler cells have no timing model and stay empty boxes
  run_checked "link_design $level" [list link_design $level] \
    {{^Error.*} {^Warning.*module (?!TAPCELL_|FILLER|DECAP)\S+ not found.*} {^Warning.*unknown.*}}
  run_checked "read_spef $level" [list read_spef [dict get $spefs $level]] {{^Error.*} {^Warning.*}}
  foreach inst [get_cells *] {
    set module [get_property $inst ref_name]
    if {$module ni $partitions} {
      continue
    }
    if {![get_property $inst is_hierarchical] || ![dict exists $spefs $module]} {
      fail "[get_full_name $inst] is no netlist of $module with its parasitics"
    }
    run_checked "read_spef [get_full_name $inst]" [list read_spef -path [get_full_name $inst] [dict get $spefs $module]] \
      {{^Error.*} {^Warning.*}}
  }
}

# clock tree: the earliest and latest arrival at every register, clock gates and SRAMs
# aside, from the clock's pin, with the derates and without uncertainty, as the view
# carries them
proc tree_figures {} {
  global level corner sram_master
  set figures_file $::env(CHECK_FIGURES)
  file delete -force $figures_file
  set sdc constraints/$level.func.sdc
  if {![file readable $sdc]} {
    fail "no constraints $sdc"
  }
  read_libraries
  read_database

  set stream [open $sdc r]
  set lines [split [read $stream] \n]
  close $stream
  set load ""
  foreach line $lines {
    if {[regexp {^\s*(create_clock|set_case_analysis|set_timing_derate)\M} $line]} {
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
  puts $figures "end"
  close $figures
  file rename -force $figures_file.new $figures_file
}

# A chip times the block as one instance of its view. The wrapper's ports carry the
# names of the view's pins, so the hand-off SDC reads on it unchanged.
proc read_view {} {
  global level
  set liberty [readable CHECK_LIBERTY]
  set wrapper $::env(CHECK_WRAPPER)
  run_checked "read_liberty $liberty" [list read_liberty $liberty]
  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 1} {
    fail "$liberty holds [llength $cells] cells $level, one expected"
  }
  set declarations {}
  set connections {}
  set iterator [[lindex $cells 0] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus_bit]} {
      continue
    }
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      fail "pin $name of the view is $direction"
    }
    set range ""
    if {[$port is_bus]} {
      if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> high low]} {
        fail "bus [$port bus_name] of the view not understood"
      }
      set range "\[$high:$low\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  set stream [open $wrapper.new w]
  puts $stream "module view_wrapper ([join [lmap entry $connections {regsub {^\.(\S+)\(.*$} $entry {\1}}] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $level u_view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  file rename -force $wrapper.new $wrapper
  run_checked "read_verilog $wrapper" [list read_verilog $wrapper]
  run_checked "link_design view_wrapper" {link_design view_wrapper} {{^Error.*} {^Warning.*}}
}

# The sign-off SDC's port budgets take their reference edge from the propagated tree
# only when ::clock_tree_built is set.
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  run_checked "read_sdc $sdc" [list read_sdc $sdc] {{^Error.*} {^Warning.*}}
  if {![llength [all_clocks]]} {
    fail "$sdc creates no clock"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      fail "$sdc leaves [get_name $clock] ideal"
    }
  }
}

# the worst slack of each port of the interfaces, setup at SS and hold at FF, and the
# worst port of each interface with the far end of its path
# the slack of the worst constrained path from an input or to an output, and the far
# end of that path; a port that no constrained path reaches has no slack
proc port_path {port direction side} {
  set from [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst {}
  foreach path [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$path is_unconstrained]} {
      continue
    }
    set slack [ps [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set far [expr {$direction eq "in" ? [$path pin] : [[[$path path] start_path] pin]}]
      set worst [list $slack [get_full_name $far]]
    }
  }
  return $worst
}

proc slack_table {} {
  global kind level corner interfaces
  set mode $::env(CHECK_MODE)
  set table_file $::env(CHECK_SLACKS)
  set sdc [readable CHECK_SDC]
  file delete -force $table_file
  if {$mode ni {func shift} || $corner ni {slow fast}} {
    fail "mode $mode or corner $corner unknown"
  }
  set check [dict get {slow setup fast hold} $corner]
  set side [dict get {setup max hold min} $check]

  read_libraries
  if {$kind eq "view"} {
    read_view
    set source $::env(CHECK_LIBERTY)
  } else {
    read_database
    set source $::env(CHECK_NETLISTS)
  }
  read_constraints $sdc
  sta::worst_slack_cmd $side

  set table [open $table_file.new w]
  puts $table "slacks $level $kind $mode $corner $check"
  puts $table "source $source"
  puts $table "constraints $sdc"
  dict for {name entry} [dict get $interfaces $level] {
    dict for {direction patterns} $entry {
      set ports [get_ports -quiet $patterns]
      if {![llength $ports]} {
        fail "no port of $level matches $patterns"
      }
      puts $table "interface $name $direction [llength $ports] $patterns"
      set worst ""
      foreach port $ports {
        if {[get_property $port direction] ne "${direction}put"} {
          fail "[get_full_name $port] is no ${direction}put"
        }
        lassign [port_path $port $direction $side] slack far
        if {$slack eq ""} {
          puts $table "port $name $direction [get_full_name $port] none"
          continue
        }
        puts $table [format "port %s %s %s %.3f" $name $direction [get_full_name $port] $slack]
        if {$worst eq "" || $slack < [lindex $worst 1]} {
          set worst [list [get_full_name $port] $slack $far]
        }
      }
      if {$worst eq ""} {
        puts $table "worst $name $direction none"
      } else {
        puts $table [format "worst %s %s %s %.3f %s" $name $direction {*}$worst]
      }
    }
  }
  puts $table "end"
  close $table
  file rename -force $table_file.new $table_file
}

proc main {} {
  global kind level corner interfaces
  if {$corner ni {slow typical fast} || ![dict exists $interfaces $level]} {
    fail "level $level or corner $corner unknown"
  }
  switch -- $kind {
    tree {tree_figures}
    view - flat {slack_table}
    default {fail "check kind $kind unknown"}
  }
}

if {[catch main message]} {
  fail "stopped: $message"
}
exit 0
