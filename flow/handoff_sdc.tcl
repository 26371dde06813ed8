source $::env(FLOW_DIR)/handoff_open.tcl
set corner $::env(CORNER)
set constraints $::env(SDC_FILE)
set budget_procs $::env(SIGNOFF_BUDGET_PROCS)
set output $::env(HANDOFF_SDC)

proc refuse {number message} {
  utl::error FLW 120 "$::constraints line $number is not translated: $message"
}

# commands
# Each command is read whole, as read_sdc reads it, and sorted before the database is
# opened, so that a construct without a translation stops the run at once. Plain SDC
# commands are copied, port delays that count from at_mean_arrival are rewritten and
# the sign-off's source line is dropped.
set plain_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_transition
  set_clock_latency set_propagated_clock set_clock_groups set_timing_derate
  set_case_analysis set_driving_cell set_input_transition set_load set_false_path
  set_max_delay set_min_delay set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_input_delay set_output_delay
}
set object_commands {get_ports get_pins get_nets get_cells get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}
set stream [open $constraints]
set lines [split [read -nonewline $stream] \n]
close $stream
set commands {}
set arrival_variables {}
set text ""
set number 0
foreach line $lines {
  incr number
  if {$text eq "" && [regexp {^\s*(#|$)} $line]} {
    lappend commands [list verbatim $number [string trimright $line]]
    continue
  }
  if {$text eq ""} {
    set first $number
  }
  append text $line \n
  if {![info complete $text]} {
    continue
  }
  set command [string trim $text]
  set text ""
  if {[regexp {^source\s+(\S+)$} $command -> file]} {
    if {[file normalize $file] ne [file normalize $budget_procs]} {
      refuse $first "it sources $file"
    }
    lappend commands [list budget_procs $first $command]
  } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> variable clock]} {
    if {[dict exists $arrival_variables $variable]} {
      refuse $first "\$$variable is set a second time"
    }
    dict set arrival_variables $variable $clock
    lappend commands [list arrival $first $command $variable]
  } elseif {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(\[get_ports\s+(?:\{[^{}]*\}|\S+)\])$} \
      $command -> name variable side value objects]} {
    if {![dict exists $arrival_variables $variable]} {
      refuse $first "\$$variable is set by no at_mean_arrival above it"
    }
    if {![string is double -strict $value]} {
      refuse $first "the delay $value is no number"
    }
    lappend commands [list delay $first $command $name $variable $side $value $objects]
  } else {
    regexp {^(\S+)} $command -> name
    if {$name ni $plain_commands} {
      refuse $first "no rule for [string range $command 0 79]"
    }
    if {[regexp {[$;\\]} $command]} {
      refuse $first "a variable, a second command or a backslash in $name"
    }
    if {[regexp {\s-reference_pin\M} $command]} {
      refuse $first "a reference pin in $name"
    }
    foreach {all inner} [regexp -all -inline {\[([^\s\]]*)} [regsub -all {\{[^{}]*\}} $command {{}}]] {
      if {$inner ni $object_commands} {
        refuse $first "the command substitution \[$inner\] in $name"
      }
    }
    lappend commands [list verbatim $first $command]
  }
}
if {[string trim $text] ne ""} {
  refuse $first "the command is never closed"
}

# flat timing's edges
# The top's own session sees the partitions as Liberty macros and counts from the mean of
# the top's registers. A chip that times the top's views is to count from the mean of
# both levels, as flat timing does, so the top's SDCs take flat timing's edges.
set flat_edges {}
if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  lassign [read_flat_edges $::env(FLAT_REPORT) $corner $::env(MODE)] flat_commit flat_edges
  dict for {variable clock} $arrival_variables {
    if {![dict exists $flat_edges $clock]} {
      utl::error FLW 129 "$::env(FLAT_REPORT) gives no reference edge of $clock"
    }
  }
}

# evaluation
# Every command runs as read_sdc would run it, and a constraint whose object matches
# nothing fails as in read_constraints.
open_final $corner
set ::clock_tree_built 1
set references {}
set propagated {}
utl::redirectStringBegin
foreach entry $commands {
  lassign $entry kind number command
  if {$kind eq "verbatim" && ($command eq "" || [string index $command 0] eq "#")} {
    continue
  }
  set before {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_propagated]} {
      lappend before [get_property $clock name]
    }
  }
  if {[catch {uplevel #0 $command} message]} {
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    utl::error FLW 121 "$constraints line $number: $message"
  }
  if {$kind eq "arrival"} {
    set variable [lindex $entry 3]
    set words [set ::$variable]
    dict set references $variable [expr {[dict exists $words -reference_pin] ? [dict get $words -reference_pin] : ""}]
    foreach clock [all_clocks] {
      if {[get_property $clock is_propagated] && [get_property $clock name] ni $before} {
        dict lappend propagated $variable [get_property $clock name]
      }
    }
  }
}
set log [utl::redirectStringEnd]
puts -nonewline $log
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
if {$unmatched > 0} {
  utl::error FLW 122 "$unmatched objects in $constraints match nothing"
}

# reference edges
# A port delay with a reference pin counts from the clock's propagated arrival at that
# pin, the late one for -max and the early one for -min, at inputs and at outputs alike.
set edges {}
dict for {variable pin} $references {
  set clock [dict get $arrival_variables $variable]
  if {$pin eq ""} {
    dict set edges $variable [list "" 0.0 0.0]
    continue
  }
  dict set edges $variable [list [get_full_name $pin] {*}[reference_arrivals $pin $clock]]
}
set own_edges $edges
dict for {variable clock} $arrival_variables {
  if {[dict size $flat_edges]} {
    dict set edges $variable [lrange [dict get $flat_edges $clock] 0 2]
  }
}

# hand-off SDC
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit -dirty
}
set written {}
lappend written "# $level $::env(MODE) mode at the $corner corner, written by flow/handoff_sdc.tcl at commit $commit\
  from $constraints and $out_dir/final.odb with $out_dir/views/$level.$corner.spef"
foreach entry $commands {
  lassign $entry kind number command
  switch $kind {
    verbatim {
      lappend written $command
    }
    budget_procs {}
    arrival {
      set variable [lindex $entry 3]
      set clock [dict get $arrival_variables $variable]
      if {[dict exists $propagated $variable]} {
        lappend written "# clocks propagated on the routed tree"
        lappend written "set_propagated_clock \[get_clocks {[dict get $propagated $variable]}\]"
      }
      lassign [dict get $edges $variable] pin late early
      if {[dict size $flat_edges]} {
        lassign [dict get $own_edges $variable] own_pin own_late own_early
        lappend written [format "# %s port budgets count from %s, %.3f ps late (-max) and %.3f ps early (-min) at %s," \
          $clock $pin $late $early $corner]
        lappend written "# the register nearest the mean of both levels in flat timing ($::env(FLAT_REPORT), commit $flat_commit)"
        lappend written [format "# the top's own session, with the partitions as macros, takes %s, %.3f ps late and %.3f ps early" \
          $own_pin $own_late $own_early]
      } elseif {$pin eq ""} {
        lappend written "# $clock port budgets count from the ideal $clock edge"
      } else {
        lappend written [format "# %s port budgets count from %s, %.3f ps late (-max) and %.3f ps early (-min) at %s" \
          $clock $pin $late $early $corner]
      }
    }
    delay {
      lassign $entry kind number command name variable side value objects
      lassign [dict get $edges $variable] pin late early
      set edge [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$name eq "set_input_delay" ? $value + $edge : $value - $edge}]
      lappend written [format "%s -clock %s -%s %.3f %s" $name [dict get $arrival_variables $variable] $side $delay $objects]
    }
  }
}
set stream [open $output.new w]
puts $stream [join $written \n]
close $stream
file rename -force $output.new $output
puts "wrote $output"
