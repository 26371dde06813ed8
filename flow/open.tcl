set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/partition.tcl
source $::env(FLOW_DIR)/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $out_dir/reports

proc read_libraries {} {
  global slow_lib_files sram_lib level top_blocks platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $slow_lib_files [list $sram_lib]] {
    read_liberty $lib
  }
  foreach block $top_blocks {
    read_liberty $::env(BLOCKS_DIR)/$block/$block.lib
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

proc open_stage {name} {
  global out_dir platform_dir
  read_libraries
  read_db $out_dir/$name.odb
  source $platform_dir/setRC.tcl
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

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    utl::error FLW 3 "check_setup found unconstrained or unclocked paths"
  }
  utl::redirectStringBegin
  report_checks -unconstrained -path_delay max -group_path_count 1 -format end
  set log [utl::redirectStringEnd]
  if {[regexp -line {\(unconstrained\)|unconstrained} $log]} {
    puts -nonewline $log
    utl::error FLW 4 "unconstrained endpoints found"
  }
}

proc write_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
}
