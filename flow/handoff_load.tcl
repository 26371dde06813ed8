# The sign-off installation is hidden here (flow/handoff.mk), so an SDC that still needs
# it fails. LOAD_LEF, LOAD_LIB, LOAD_V, LOAD_SPEF and LOAD_SDC stand in for a bad copy.
source $::env(FLOW_DIR)/settings/common.tcl
set level $::env(LEVEL)
set corner $::env(LOAD_CORNER)
set mode $::env(LOAD_MODE)
source $::env(FLOW_DIR)/settings/$level.tcl
set handoff $::env(HANDOFF_DIR)
source $::env(FLOW_DIR)/port_slacks.tcl

proc fail {message} {
  puts "LOAD-FAIL $::level $::corner $::mode: $message"
  exit 1
}

proc view {level suffix} {
  set kind [string toupper [lindex [split $suffix .] end]]
  if {$level eq $::level && [info exists ::env(LOAD_$kind)]} {
    set path $::env(LOAD_$kind)
  } else {
    set path $::handoff/$level/$level$suffix
  }
  if {![file readable $path] || [file size $path] == 0} {
    fail "no readable file $path"
  }
  return $path
}

# a command whose log holds no line that matches one of the patterns
proc checked {label command patterns} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $command} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    fail "$label: $message"
  }
  foreach pattern $patterns {
    set hits [regexp -all -line -inline $pattern $log]
    if {[llength $hits]} {
      fail "$label: [llength $hits] lines such as: [lindex $hits 0]"
    }
  }
  return $log
}

set problems {{^\[ERROR.*} {^Error.*} {^\[WARNING (?!STA-1212).*}}
puts "load test of $level, corner $corner, mode $mode"
if {[llength [glob -nocomplain -directory $::env(SIGNOFF_HOME) *]]} {
  fail "the sign-off installation $::env(SIGNOFF_HOME) is visible to the session"
}

# physical views
foreach lef [concat [list $tech_lef] $cell_lef_files [list $sram_lef]] {
  checked "read_lef $lef" [list read_lef $lef] $problems
}
foreach name [concat $top_blocks [list $level]] {
  checked "read_lef $name" [list read_lef [view $name .lef]] $problems
}

# the kit's libraries of the corner; the SRAM has a typical model only
set tt_lib_files {}
foreach vt $vt_list {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach lib [list AO_${name}_TT_nldm_211120.lib.gz INVBUF_${name}_TT_nldm_220122.lib.gz \
      OA_${name}_TT_nldm_211120.lib.gz SEQ_${name}_TT_nldm_220123.lib SIMPLE_${name}_TT_nldm_211120.lib.gz] {
    lappend tt_lib_files $lib_dir/asap7sc7p5t_$lib
  }
}
set kit_libs [dict get [list slow $slow_lib_files typical $tt_lib_files fast $fast_lib_files] $corner]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $kit_libs [list $sram_lib]] {
  checked "read_liberty $lib" [list read_liberty $lib] $problems
}
foreach name [concat $top_blocks [list $level]] {
  checked "read_liberty $name" [list read_liberty [view $name .$corner.lib]] $problems
}

# the netlist, linked, and the ports that the LEF and Liberty give it; the Liberty,
# written by write_timing_model, lists the LEF's supply pins as plain inputs
checked "read_verilog" [list read_verilog [view $level .v]] $problems
checked "link_design" [list link_design $level] $problems
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set lef_pins {}
set supplies {}
foreach mterm [[[ord::get_db] findMaster $level] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
set lib_cell [lindex [get_lib_cells ${level}_$corner/$level] 0]
if {$lib_cell eq ""} {
  fail "the Liberty of $corner holds no cell ${level}_$corner/$level"
}
set lib_pins {}
set iterator [$lib_cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {![$port is_bus]} {
    if {[get_name $port] ni $supplies} {
      lappend lib_pins [get_name $port]
    }
    continue
  }
  set members [$port member_iterator]
  while {[$members has_next]} {
    lappend lib_pins [get_name [$members next]]
  }
  $members finish
}
$iterator finish
set lib_pins [lsort $lib_pins]
foreach {what pins} [list LEF $lef_pins Liberty $lib_pins] {
  if {$pins ne $ports} {
    set missing [lmap port $ports {if {$port in $pins} continue; set port}]
    set extra [lmap pin $pins {if {$pin in $ports} continue; set pin}]
    fail "the $what has [llength $pins] pins for the netlist's [llength $ports] ports,\
      without [lrange $missing 0 4], with [lrange $extra 0 4]"
  }
}
puts "netlist: [llength [$block getInsts]] instances, [llength $ports] ports, as in the LEF and the Liberty"

# parasitics: every net of the SPEF found, every driver annotated
checked "read_spef" [list read_spef [view $level .$corner.spef]] $problems
set log [checked "parasitic annotation" {report_parasitic_annotation -report_unannotated} {}]
if {[llength [regexp -all -line -inline {^Found \d+ (?:partially )?unannotated drivers} $log]] != 2} {
  fail "parasitic annotation report not understood"
}
# outputs that drive nothing, such as the clock tree's dummy loads, have no net to annotate
set unannotated {}
foreach {all name} [regexp -all -line -inline {^ (\S+)$} $log] {
  set pin [sta::get_port_pin_error driver $name]
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    incr loads [$edges has_next]
    $edges finish
  }
  if {$loads} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}
puts "parasitics: every driver that has a load is annotated"

# constraints
# As in read_constraints (flow/open.tcl), an object that matches nothing fails, and so
# here does any other warning. A hand-off SDC stands alone, so a source line fails
# before it is read, and a source that runs in any other way fails while it is read.
set sdc [view $level .$mode.$corner.sdc]
set stream [open $sdc]
set text [read $stream]
close $stream
set sourcing [regexp -all -line -inline {^[ \t]*source\M.*|\[[ \t]*source\M.*} $text]
if {[llength $sourcing]} {
  fail "$sdc sources a file: [lindex $sourcing 0]"
}
set sourced {}
rename ::source ::handoff_source
proc ::source {args} {
  lappend ::sourced [lindex $args end]
  error "the SDC sources [lindex $args end]"
}
set log [checked "read_sdc $sdc" [list read_sdc $sdc] $problems]
rename ::source {}
rename ::handoff_source ::source
if {[llength $sourced]} {
  fail "$sdc sources [join $sourced {, }]"
}
if {![llength [all_clocks]]} {
  fail "$sdc creates no clock"
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_property $clock name] ([expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}])"
}
puts "constraints: [join $clocks {, }], every object found"

if {[info exists ::env(LOAD_SLACK_FILE)]} {
  write_port_slacks $::env(LOAD_SLACK_FILE)
}
puts "LOAD-PASS $level $corner $mode"
