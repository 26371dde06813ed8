source $::env(FLOW_DIR)/open.tcl
set corner $::env(CORNER)

# The typical view serves the top's power and drop analysis, which run at the typical corner.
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
set views_dir $out_dir/views
file mkdir $views_dir

# write_timing_model counts the clock port's driving cell into every arc, so the views
# are written from a copy of the constraints without set_driving_cell.
# The clk arrival at the partition's boundary registers, from its clk pin, for the top's
# trunk: the first register after each input and the last before each output, with the
# reset, scan and static bank-number ports left out. Each arrival is midway between early and late, as the sign-off
# port budgets take it, and the file gives their mean and that of every register.
proc write_boundary_clock {path corner} {
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp {^(clk|cfg_clk|rst|rst_n|cfg_rst_n|bank_id|scan_.*)(\[\d+\])?$} $name]} {
      lappend ports $port
    }
  }
  set inputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : ""}}] {}]
  set outputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : ""}}] {}]
  set boundary [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to $outputs -startpoints_only -flat]] {
    # ports that a path reaches directly have no instance
    if {[catch {get_cells -quiet -of_objects $pin} inst] || ![llength $inst]} {
      continue
    }
    if {[string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin]} {
      dict set boundary [get_full_name $clock_pin] $clock_pin
    }
  }
  set all_times {}
  set boundary_times {}
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} {
      continue
    }
    set time [expr {[lindex [dict get $found clk] 1] * 1e12}]
    lappend all_times $time
    if {[dict exists $boundary [get_full_name $pin]]} {
      lappend boundary_times $time
    }
  }
  if {![llength $boundary_times] || ![llength $all_times]} {
    utl::error FLW 91 "no boundary register clock arrival found at $corner"
  }
  set stream [open $path w]
  puts $stream "# clk arrival from the clk pin at the $corner corner in ps, midway between early and late;"
  puts $stream "# written by flow/views.tcl from the routed database and its SPEF"
  puts $stream [format "boundary_mean %.2f" [expr {[tcl::mathop::+ {*}$boundary_times] / [llength $boundary_times]}]]
  puts $stream [format "boundary_min %.2f" [tcl::mathfunc::min {*}$boundary_times]]
  puts $stream [format "boundary_max %.2f" [tcl::mathfunc::max {*}$boundary_times]]
  puts $stream "boundary_count [llength $boundary_times]"
  puts $stream [format "register_mean %.2f" [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]]
  puts $stream "register_count [llength $all_times]"
  close $stream
}

# a partition's clock tree paths: {pin {count registers rise {min ps max ps} fall {...}}}
proc read_tree_paths {path} {
  if {![file readable $path]} {
    utl::error FLW 92 "no clock tree paths $path"
  }
  set stream [open $path r]
  set lines [split [read $stream] \n]
  close $stream
  set figures [dict create]
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^(\S+) registers (\d+)$} $line -> pin count]} {
      dict set figures $pin count $count
    } elseif {[regexp {^(\S+) (rise|fall) (min|max) ([-0-9.]+) \S+$} $line -> pin edge side value]} {
      dict set figures $pin $edge $side $value
    } else {
      utl::error FLW 93 "$path: line not understood: $line"
    }
  }
  dict for {pin entry} $figures {
    foreach key {count {rise min} {rise max} {fall min} {fall max}} {
      if {![dict exists $entry {*}$key]} {
        utl::error FLW 94 "$path gives no $key for $pin"
      }
    }
  }
  if {![dict size $figures]} {
    utl::error FLW 94 "$path gives no clock tree path"
  }
  return $figures
}

# The earliest and latest arrival at a sink of each clock edge that reaches it upright,
# from the clock's source pin, plus what lies behind the sink in a partition.
proc add_tree_sink {figures_name pin sink behind} {
  upvar $figures_name figures
  global clock_ports
  set vertex [lindex [$pin vertices] 0]
  set clocks {}
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock corner source
        if {$source ne $edge} {
          continue
        }
        if {![dict exists $clock_ports $clock]} {
          dict set clock_ports $clock [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        }
        set port [dict get $clock_ports $clock]
        set time [expr {$time * 1e12 + [dict get $behind $edge $side]}]
        set known [dict exists $figures $port $edge $side]
        if {!$known || ($side eq "min" ? $time < [lindex [dict get $figures $port $edge $side] 0] \
            : $time > [lindex [dict get $figures $port $edge $side] 0])} {
          dict set figures $port $edge $side [list $time $sink]
        }
        if {$port ni $clocks} {
          lappend clocks $port
          set count [expr {[dict exists $figures $port count] ? [dict get $figures $port count] : 0}]
          dict set figures $port count [expr {$count + [dict get $behind count]}]
        }
      }
    }
  }
}

# The clock tree paths at the registers, which flow/tree_paths.py writes into the Liberty
# in place of write_timing_model's, whose figures at the top stop at the partition pins.
# Clock gates and SRAMs count as no registers. The derated figures go into the Liberty,
# since no derate of the level above reaches a clock tree path; the top's own tree is
# balanced on the plain ones.
proc write_tree_paths {path corner kind} {
  global top_blocks sram_master clock_ports
  set clock_ports [dict create]
  if {$kind eq "tree"} {
    unset_timing_derate
  }
  sta::worst_slack_cmd max
  set blocks [dict create]
  foreach block $top_blocks {
    dict set blocks $block [read_tree_paths $::env(BLOCKS_DIR)/$block/$block.$corner.$kind]
  }
  set figures [dict create]
  set register {count 1 rise {min 0.0 max 0.0} fall {min 0.0 max 0.0}}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq $sram_master || [dict exists $blocks $master]} {
      continue
    }
    add_tree_sink figures $pin [get_full_name $pin] $register
  }
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![dict exists $blocks $master]} {
      continue
    }
    dict for {name behind} [dict get $blocks $master] {
      set pin [get_pins [get_full_name $inst]/$name]
      add_tree_sink figures $pin [get_full_name $pin] $behind
    }
  }
  if {![dict size $figures]} {
    utl::error FLW 96 "no register clock arrival found at $corner"
  }
  set derates [expr {$kind eq "tree" ? "without derates" : "with the early and late derates"}]
  set stream [open $path w]
  puts $stream "# clock tree paths at the $corner corner in ps, the earliest and latest clock arrival"
  puts $stream "# at the registers $derates, a partition pin standing for the registers"
  puts $stream "# behind it; written by flow/views.tcl from the routed database and its SPEF"
  dict for {port entry} $figures {
    puts $stream "$port registers [dict get $entry count]"
    foreach edge {rise fall} {
      foreach side {min max} {
        if {![dict exists $entry $edge $side]} {
          close $stream
          utl::error FLW 97 "no $edge $side clock arrival of $port at $corner"
        }
        puts $stream [format "%s %s %s %.2f %s" $port $edge $side {*}[dict get $entry $edge $side]]
      }
    }
  }
  close $stream
}

# The required time at an input port before its driving cell, from the port's worst
# slack: the worst arrival's own required time can belong to another path.
proc port_required {name check edge} {
  set side [dict get {setup max hold min} $check]
  set port_path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] $edge $side]
  if {$port_path eq "NULL"} {
    utl::error FLW 100 "no $check path from $name ($edge) for its arc"
  }
  set arrival [sta::time_sta_ui [$port_path arrival]]
  set slack [get_property [get_ports $name] slack_${side}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    utl::error FLW 100 "no $check slack at $name ($edge) for its arc: $slack"
  }
  return [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
}

# Each arc of the view as the level's own timing gives it with the constraints as they
# are. The level above derates a macro's delay arcs but not its check arcs, and
# write_timing_model writes no derate, takes neither the driving cells' slews nor a
# check's early clock at the pins' least capacitance, and writes the latest path of an
# output. So each setup and hold arc comes from the required time at its input with the
# derates, without uncertainty, and each clock-to-output table from the arrival at its
# output without derates: the earliest in the fast view, which serves hold, the latest
# in the others. flow/view_arcs.py writes them in, less the driving cells' delays into
# the view's own pins, which the level above times in front of them
# (flow/view_edges.tcl). The input delays stay as they are, since OpenSTA can't unset
# one with a reference pin; the required times do not depend on them.
proc write_arc_figures {path liberty corner} {
  set stream [open $liberty r]
  set lines [split [read $stream] \n]
  close $stream
  set arcs [dict create]
  set output_clocks [dict create]
  set pin ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
      dict set arcs $pin $check $related
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      dict set output_clocks $pin $related
    }
  }
  if {![dict size $arcs] || ![dict size $output_clocks]} {
    utl::error FLW 98 "$liberty has no setup, hold or clock-to-output arc"
  }
  set periods [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set periods [get_full_name $source] [get_property $clock period]
    }
  }

  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set figures [dict create]
  foreach state {derated plain} {
    if {$state eq "plain"} {
      unset_timing_derate
    }
    sta::find_requireds
    dict for {name checks} $arcs {
      dict for {check clock_port} $checks {
        if {![dict exists $periods $clock_port]} {
          utl::error FLW 99 "$liberty: $name checks against $clock_port, which no clock comes from"
        }
        foreach edge {rise fall} {
          set time [port_required $name $check $edge]
          if {$check eq "setup"} {
            set time [expr {[dict get $periods $clock_port] - $time}]
          }
          dict set figures $name $check $edge $state $time
          dict set figures $name $check $edge clock $clock_port
        }
      }
    }
  }
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  dict for {name clock_port} $output_clocks {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set load [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
    foreach edge {rise fall} {
      set worst [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$worst eq "NULL"} {
        utl::error FLW 103 "no $side $edge arrival at $name for its clock-to-output arc"
      }
      dict set figures $name clock $edge [list [sta::time_sta_ui [$worst arrival]] $load $clock_port $side]
    }
  }

  set stream [open $path w]
  puts $stream "# the view's arcs at the $corner corner in ps from the clock's edge at its port: setup"
  puts $stream "# and hold with the derates and without them, clock-to-output without derates at the"
  puts $stream "# load in fF; written by flow/views.tcl for flow/view_arcs.py"
  dict for {name checks} $figures {
    dict for {check edges} $checks {
      dict for {edge values} $edges {
        if {$check eq "clock"} {
          puts $stream [format "%s clock %s %.5f %.5f %s %s" $name $edge {*}$values]
        } else {
          puts $stream [format "%s %s %s %.5f %.5f %s" $name $check $edge [dict get $values derated] \
            [dict get $values plain] [dict get $values clock]]
        }
      }
    }
  }
  close $stream
}

# The slews at which each arc is timed, in ps: the clock's at its pin, and the data's
# at an input pin. The level above looks its own slews up between them.
set clock_slews {5 15 30 50 80}
set data_slews {5 15 30 50 80 120}

# How each arc moves with the slews at the view's pins, which write_timing_model
# leaves out: the same figures as write_arc_figures, timed from the pins without
# driving cells, for each clock and data slew at the pins. flow/view_arcs.py moves the
# arcs by these figures from the slews that the constraints' driving cells give.
proc write_slew_figures {path liberty corner} {
  global clock_slews data_slews
  set stream [open $liberty r]
  set lines [split [read $stream] \n]
  close $stream
  set arcs [dict create]
  set output_clocks [dict create]
  set pin ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
      dict set arcs $pin $check $related
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      dict set output_clocks $pin $related
    }
  }
  if {![dict size $arcs] || ![dict size $output_clocks]} {
    utl::error FLW 98 "$liberty has no setup, hold or clock-to-output arc"
  }
  set periods [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set periods [get_full_name $source] [get_property $clock period]
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_ports $port
    }
  }
  set clock_ports [get_ports $clock_ports]

  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set figures [dict create]
  foreach state {derated plain} {
    if {$state eq "plain"} {
      unset_timing_derate
    }
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_ports
      foreach data_slew $data_slews {
        set_input_transition $data_slew $data_ports
        sta::find_requireds
        dict for {name checks} $arcs {
          dict for {check clock_port} $checks {
            if {![dict exists $periods $clock_port]} {
              utl::error FLW 99 "$liberty: $name checks against $clock_port, which no clock comes from"
            }
            foreach edge {rise fall} {
              set time [port_required $name $check $edge]
              if {$check eq "setup"} {
                set time [expr {[dict get $periods $clock_port] - $time}]
              }
              dict lappend figures [list $name $check $edge $state $clock_port] $time
            }
          }
        }
      }
      if {$state eq "plain"} {
        dict for {name clock_port} $output_clocks {
          set vertex [lindex [[sta::find_pin $name] vertices] 0]
          set load [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
          foreach edge {rise fall} {
            set worst [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
            if {$worst eq "NULL"} {
              utl::error FLW 103 "no $side $edge arrival at $name for its clock-to-output arc"
            }
            dict lappend figures [list $name clock $edge $clock_port $side [format %.5f $load]] \
              [sta::time_sta_ui [$worst arrival]]
          }
        }
      }
    }
  }

  set stream [open $path w]
  puts $stream "# the view's arcs at the $corner corner in ps from the clock's edge at its pin, timed"
  puts $stream "# without driving cells: setup and hold with the derates and without them, for each"
  puts $stream "# clock slew and each data slew (by clock slew, then data slew), clock-to-output"
  puts $stream "# without derates at the load in fF for each clock slew; written by flow/views.tcl"
  puts $stream "# for flow/view_arcs.py"
  puts $stream "clock_slews $clock_slews"
  puts $stream "data_slews $data_slews"
  dict for {key values} $figures {
    puts $stream "[join $key] [join [lmap value $values {format %.5f $value}]]"
  }
  close $stream
}

# Second session of a corner: the arcs as the level's own timing gives them, with the
# constraints as they are, driving cells included.
if {[info exists ::env(VIEW_STEP)] && $::env(VIEW_STEP) eq "arcs"} {
  set ::clock_tree_built 1
  read_spef $out_dir/final.spef
  read_constraints
  read_spef $out_dir/final.spef
  write_arc_figures $views_dir/$level.$corner.arcs $views_dir/$level.$corner.lib $corner
  exit
}

# Third session of a corner: the arcs over the slews at the pins, with the constraints
# of the view, which have no driving cell.
if {[info exists ::env(VIEW_STEP)] && $::env(VIEW_STEP) eq "slews"} {
  set ::env(SDC_FILE) $views_dir/$level.$corner.view.sdc
  set ::clock_tree_built 1
  read_spef $out_dir/final.spef
  read_constraints
  read_spef $out_dir/final.spef
  write_slew_figures $views_dir/$level.$corner.slews $views_dir/$level.$corner.lib $corner
  exit
}

set view_sdc $views_dir/$level.$corner.view.sdc
set source [open $::env(SDC_FILE) r]
set copy [open $view_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
  utl::error FLW 90 "$::env(SDC_FILE) sets no driving cell"
}
set ::env(SDC_FILE) $view_sdc
set ::clock_tree_built 1

# The port budgets take the register nearest the mean clock arrival when the SDC is
# read, so the parasitics come first, as sign-off reads them. Loads set in the SDC
# need them read again.
read_spef $out_dir/final.spef
read_constraints
read_spef $out_dir/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/$level.$corner.lib
write_boundary_clock $views_dir/$level.$corner.clock $corner
file copy -force $out_dir/final.spef $views_dir/$level.$corner.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  file copy -force $out_dir/final.v $views_dir/$level.v
  write_sdc -no_timestamp $views_dir/$level.sdc
}

# last, because the plain one takes the derates off
write_tree_paths $views_dir/$level.$corner.derated.tree $corner derated.tree
write_tree_paths $views_dir/$level.$corner.tree $corner tree
file_figures $level views_$corner [glob $views_dir/$level.$corner.lib $views_dir/$level.$corner.clock \
  $views_dir/$level.$corner.tree $views_dir/$level.$corner.derated.tree]
