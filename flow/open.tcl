set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/partition.tcl
source $::env(FLOW_DIR)/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $out_dir/reports

proc read_libraries {{corner slow}} {
  global slow_lib_files fast_lib_files sram_lib level top_blocks platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [set ${corner}_lib_files] [list $sram_lib]] {
    read_liberty $lib
  }
  set suffix [expr {$corner eq "slow" ? "" : ".$corner"}]
  foreach block $top_blocks {
    read_liberty $::env(BLOCKS_DIR)/$block/$block$suffix.lib
  }
}

proc read_physical_views {} {
  global tech_lef cell_lef_files sram_lef top_blocks
  read_lef $tech_lef
  foreach lef [concat $cell_lef_files [list $sram_lef]] {
    read_lef $lef
  }
  foreach block $top_blocks {
    read_lef $::env(BLOCKS_DIR)/$block/$block.lef
  }
}

proc open_stage {name {corner slow}} {
  global out_dir platform_dir
  read_libraries $corner
  read_db $out_dir/$name.odb
  set_wire_estimates
}

# The platform's clock estimate of 51 ohm/um fits no layer that a tree uses, so wires
# are estimated on the layers that they are routed on.
proc set_wire_estimates {} {
  global platform_dir signal_wire_layers clock_wire_layers
  source $platform_dir/setRC.tcl
  foreach {kind layers} [list -signal $signal_wire_layers -clock $clock_wire_layers] {
    set option [expr {[llength $layers] > 1 ? "-layers" : "-layer"}]
    set_wire_rc $kind $option $layers
  }
}

# Any object in the SDC that matches nothing is an error, because a constraint
# that silently drops out leaves its paths untimed.
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 1 "reading $::env(SDC_FILE) failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched > 0} {
    utl::error FLW 2 "$unmatched SDC objects in $::env(SDC_FILE) match nothing"
  }
}

# a flop whose D comes from one of the ports, through port buffers at most
proc bounded_input_load {name ports} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL" || [set net [[$inst findITerm D] getNet]] eq "NULL"} {
    return 0
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $ports} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [set net [[$driver findITerm A] getNet]] eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Before the chains are stitched, scan inputs that are not connected yet are the only
# endpoints that may stay unconstrained.
proc check_constraints {{unstitched_scan 0}} {
  global max_delay_inputs
  set bounded_inputs [expr {[info exists max_delay_inputs] ? $max_delay_inputs : {}}]
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set kept {}
  set skipped 0
  set listing 0
  foreach line [split $log \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    # inputs bounded by set_max_delay alone have no clock, nor have the flops that they reach
    if {[regexp {^Warning: There are \d+ input ports missing set_input_delay} $line]} {
      set listing 2
      continue
    }
    if {$listing == 2 && [regexp {^\s+(\S+)$} $line -> name] && $name in $bounded_inputs} {
      continue
    }
    if {$listing == 1 && [regexp {^\s+(\S+)/D$} $line -> name] && [bounded_input_load $name $bounded_inputs]} {
      continue
    }
    if {$listing && [regexp {^\s+(\S+)/SI$} $line -> name]} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$unstitched_scan && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr skipped
        continue
      }
    } elseif {![regexp {^\s} $line]} {
      set listing 0
    }
    if {[string trim $line] ne ""} {
      lappend kept $line
    }
  }
  if {[llength $kept]} {
    puts [join $kept \n]
    utl::error FLW 3 "check_setup found unconstrained or unclocked paths"
  }
  if {$skipped} {
    utl::info FLW 5 "$skipped scan inputs wait for stitching"
    return
  }
  utl::redirectStringBegin
  report_checks -unconstrained -path_delay max -group_path_count 1 -format end
  set log [utl::redirectStringEnd]
  if {[regexp -line {\(unconstrained\)|unconstrained} $log]} {
    puts -nonewline $log
    utl::error FLW 4 "unconstrained endpoints found"
  }
}

# The functional constraints hold scan_en at 0. Placement leaves it free, so that its
# net gets a buffer tree and the scan paths are repaired as well.
proc free_scan_enable {} {
  set port [get_ports -quiet scan_en]
  if {[llength $port]} {
    unset_case_analysis $port
  }
}

source $::env(FLOW_DIR)/stage_figures.tcl

proc write_stage {name} {
  global out_dir level
  write_db $out_dir/$name.odb
  stage_figures $level $name
}
