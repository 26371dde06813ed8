source $::env(FLOW_DIR)/settings/common.tcl
set build_dir $::env(BUILD_DIR)
set work_dir $::env(WORK_DIR)
set stage [expr {[info exists ::env(SLVT_STAGE)] ? $::env(SLVT_STAGE) : "place"}]
file mkdir $work_dir

# Each level counts its own standard cells once. Macros and partition instances,
# taps and fill are left out.
proc flavor {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return $vt
  }
  return other
}

proc count_database {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set counts [dict create cells 0 SL 0]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      continue
    }
    dict incr counts cells
    if {[flavor [$master getName]] eq "SL"} {
      dict incr counts SL
    }
  }
  odb::dbDatabase_destroy $database
  return $counts
}

# synthesized netlist, one module a level
proc count_netlist {file} {
  set counts [dict create cells 0 SL 0]
  set modules 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^module\s} $line]} {
      incr modules
    } elseif {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\($} $line -> master]} {
      if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        continue
      }
      dict incr counts cells
      if {[flavor $master] eq "SL"} {
        dict incr counts SL
      }
    }
  }
  close $stream
  if {$modules != 1} {
    error "$file holds $modules modules, one expected"
  }
  return $counts
}

set misses 0
set report [open $work_dir/slvt_share.rpt w]
puts $report [format "%-12s %-34s %8s %8s %7s" level source cells slvt share]
foreach level $::env(LEVELS) {
  set database $build_dir/$level/$stage.odb
  set netlist $build_dir/$level/synth.v
  if {[file exists $database]} {
    set source $database
    set counts [count_database $database]
  } elseif {[file exists $netlist]} {
    set source $netlist
    set counts [count_netlist $netlist]
  } else {
    error "$level has neither $database nor $netlist"
  }
  set cells [dict get $counts cells]
  if {$cells == 0} {
    error "no standard cells found in $source"
  }
  set share [expr {double([dict get $counts SL]) / $cells}]
  set line [format "%-12s %-34s %8d %8d %6.1f%%" $level $source $cells [dict get $counts SL] [expr {100 * $share}]]
  if {$share > $slvt_share_max} {
    append line [format "  over %.0f%%" [expr {100 * $slvt_share_max}]]
    incr misses
  }
  puts $report $line
}
close $report
puts [exec cat $work_dir/slvt_share.rpt]
if {$misses} {
  error "$misses levels over the SLVT share of [expr {100 * $slvt_share_max}]%"
}
