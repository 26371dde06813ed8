# new cells and nets of the ECO carry this prefix
set eco_prefix eco_re_
set eco_nets_file $out_dir/reports/eco_nets.txt
set eco_cells_file $out_dir/reports/eco_cells.txt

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
