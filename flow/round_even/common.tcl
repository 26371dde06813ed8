# new cells and nets of the ECO carry this prefix
set eco_prefix eco_re_
set eco_nets_file $out_dir/reports/eco_nets.txt
set eco_cells_file $out_dir/reports/eco_cells.txt
# the nets that the route stage makes again: the changed nets and the nets of the
# buffers that eco_place puts in
set eco_route_nets_file $out_dir/reports/eco_route_nets.txt
# Slew and capacitance of the changed nets are repaired on placement estimates to this
# share (%) below the limits, since the route adds detours that the estimate lacks.
set eco_repair_margin 20
# after the repair, a changed net within this share (%) of a limit stops the stage
set eco_limit_margin 10

proc eco_block {} {
  return [ord::get_db_block]
}

# a register by its RTL name, whatever suffix synthesis gave its flop
# Instance names keep the netlist's escaped brackets.
proc eco_register {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [[eco_block] getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 201 "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 202 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# a register's output net and its polarity: 1 where the net carries the register's
# value, 0 where it carries the inverse
proc eco_register_output {inst} {
  foreach {pin polarity} {QN 0 Q 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $polarity]
    }
  }
  utl::error FLW 203 "register [$inst getName] has no connected output"
}

# one new cell, placed at x y (um) for the legaliser, with its output on a new net
proc eco_cell {master name x y inputs} {
  global eco_prefix eco_new_cells eco_new_nets
  set block [eco_block]
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 204 "no master $master"
  }
  set cell_name $eco_prefix$name
  set inst [odb::dbInst_create $block $db_master $cell_name]
  if {$inst eq "NULL"} {
    utl::error FLW 205 "cell $cell_name exists already"
  }
  set units [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${cell_name}_y]
  [$inst findITerm Y] connect $net
  lappend eco_new_cells $inst
  lappend eco_new_nets $net
  return $net
}

proc eco_location {inst} {
  set units [[eco_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc eco_read_list {file} {
  set stream [open $file r]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return $names
}

# The worst pin of a net against its slew limit and its capacitance limit at the slow
# corner, as {slew_pin slew slew_limit cap_pin cap cap_limit} in the report's units
# (ps, fF), from report_check_types on the parasitics as they are estimated.
proc eco_net_limits {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 225 "net $name is not in the timer's network"
  }
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -net $net -verbose
  set text [utl::redirectStringEnd]
  set figures {}
  foreach {kind value_label} {slew slew capacitance capacitance} {
    if {![regexp "max $kind\\s*\\n\\s*Pin (\\S+)\[^\\n\]*\\n\\s*max $kind\\s+(\[-0-9.\]+)\\s*\\n\\s*$value_label\\s+(\[-0-9.\]+)" \
        $text -> pin limit value]} {
      # A partition's output pin has no capacitance limit, and its net then has no
      # capacitance check; its slew is checked at the loads.
      if {$kind eq "capacitance" && [eco_net_driven_by_block $name]} {
        lappend figures {} 0.0 1.0
        continue
      }
      utl::error FLW 226 "no max $kind check of net $name in report_check_types: [string range $text 0 200]"
    }
    lappend figures $pin $value $limit
  }
  return $figures
}

proc eco_net_driven_by_block {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# the changed nets' worst slew and capacitance, each as a share of its limit, for the
# report
proc changed_net_limits {names} {
  set worst {slew {0 {}} capacitance {0 {}}}
  foreach name $names {
    lassign [eco_net_limits $name] slew_pin slew slew_limit cap_pin cap cap_limit
    foreach {kind pin value limit} [list slew $slew_pin $slew $slew_limit capacitance $cap_pin $cap $cap_limit] {
      set share [expr {$value / $limit}]
      if {$share > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $share "$pin [format %.1f $value] of [format %.1f $limit]"]
      }
    }
  }
  return "worst slew [lindex [dict get $worst slew] 1] ps, worst capacitance [lindex [dict get $worst capacitance] 1] fF on [llength $names] changed nets"
}

# the changed nets whose worst pin lies within MARGIN % of its slew or capacitance limit
proc changed_net_misses {names margin} {
  set misses {}
  foreach name $names {
    lassign [eco_net_limits $name] slew_pin slew slew_limit cap_pin cap cap_limit
    if {$slew > (1 - $margin / 100.0) * $slew_limit || $cap > (1 - $margin / 100.0) * $cap_limit} {
      lappend misses "$name (slew $slew of $slew_limit at $slew_pin, capacitance $cap of $cap_limit at $cap_pin)"
    }
  }
  return $misses
}

# Slew and capacitance of the changed nets, repaired by repair_design on the parasitics
# as they are estimated, with the margin eco_repair_margin. Each new XOR of the ECO
# stands at its held register and each OR4 at its channel's result register, so how
# long a mismatch net runs depends on where revision 1's placement put that channel's
# registers. Every other net and every unchanged cell is held by dont_touch for the
# call, and given back its own setting after. The buffers that the repair puts in, and
# their output nets, take the ECO's prefix (eco_re_repairN, eco_re_repairN_y).
# NEW_CELLS and CHANGED are dicts keyed by cell and net name; the two are returned
# with the repair's cells and nets added, and the count of cells put in or resized.
proc eco_repair_changed_nets {new_cells changed report} {
  global eco_prefix eco_repair_margin
  set block [eco_block]
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_cells {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set stream [open $report a]
  puts $stream "before repair: [changed_net_limits [dict keys $changed]]"
  close $stream
  repair_design -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }

  set buffers {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend buffers $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      if {![dict exists $new_cells $name]} {
        utl::error FLW 222 "repair_design resized the unchanged cell $name"
      }
      lappend resized "$name [dict get $masters $name] [[$inst getMaster] getName]"
    }
  }
  set count 0
  foreach inst $buffers {
    incr count
    set name [$inst getName]
    set new_name ${eco_prefix}repair$count
    if {![$inst rename $new_name]} {
      utl::error FLW 220 "the repair's cell $name could not be renamed $new_name"
    }
    dict set new_cells $new_name 1
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    if {[llength $outputs] != 1 || [dict exists $changed [[lindex $outputs 0] getName]]
        || ![[lindex $outputs 0] rename ${new_name}_y]} {
      utl::error FLW 221 "the output net of the repair's cell $new_name could not be renamed"
    }
    dict set changed ${new_name}_y 1
  }
  # each of the repair's cells is driven by a changed net or another repair cell's net
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $changed [[$iterm getNet] getName]]} {
        utl::error FLW 223 "the repair's cell [$inst getName] is driven by [[$iterm getNet] getName], which is no changed net"
      }
    }
  }
  set stream [open $report a]
  puts $stream "slew and capacitance repair of the changed nets: buffers [llength $buffers], new cells resized [llength $resized]"
  foreach line $resized {
    puts $stream "  resized $line"
  }
  close $stream
  return [list $new_cells $changed [expr {[llength $buffers] + [llength $resized]}]]
}
