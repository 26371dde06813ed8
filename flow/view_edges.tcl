source $::env(FLOW_DIR)/settings/common.tcl
set corner $::env(CORNER)
set liberty $::env(VIEW_LIB)

proc fail {message} {
  puts "EDGES-ERROR $message"
  exit 1
}

# the clock pins' edges in front of the view, as a level above times them: the
# constraints' driving cell into the view's pin, with and without the derates
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt $vt_list {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${name}_${code}_nldm_220122.lib.gz
}
read_liberty $liberty

set stream [open $liberty r]
set text [read $stream]
close $stream
if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
  fail "$liberty names no cell"
}
set clocks [regexp -all -inline {pin\("(\w+)"\)\s*\{\s*direction : input;\s*clock : true;} $text]
set clocks [lmap {all name} $clocks {set name}]
if {![llength $clocks]} {
  fail "$liberty has no clock pin"
}

set stream [open $::env(SDC_FILE) r]
set constraints [read $stream]
close $stream
if {![regexp -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $constraints -> drive_cell drive_pin]} {
  fail "$::env(SDC_FILE) sets no driving cell"
}
set derates [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $constraints]
if {[llength $derates] != 6} {
  fail "$::env(SDC_FILE) does not set one early and one late derate for every path"
}

set netlist [file join [file dirname $::env(EDGES_FILE)] [file rootname [file tail $::env(EDGES_FILE)]].v]
set stream [open $netlist w]
puts $stream "module view_edges ([join $clocks {, }]);"
puts $stream "  input [join $clocks {, }];"
puts $stream "  $cell u_view ([join [lmap pin $clocks {format ".%s(%s)" $pin $pin}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design view_edges

foreach pin $clocks {
  create_clock -name $pin -period 1000 [get_ports $pin]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $drive_cell -pin $drive_pin [get_ports $clocks]

set stream [open $::env(EDGES_FILE) w]
puts $stream "# rising clock edges in ps at the view's pins behind the constraints' driving cell at"
puts $stream "# the $corner corner; written by flow/view_edges.tcl"
foreach state {derated plain} {
  if {$state eq "derated"} {
    foreach {all side value} $derates {
      set_timing_derate -$side $value
    }
  } else {
    unset_timing_derate
  }
  sta::find_requireds
  foreach pin $clocks {
    set vertex [lindex [[sta::find_pin u_view/$pin] vertices] 0]
    foreach side {min max} {
      set worst [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$worst eq "NULL"} {
        fail "no $side arrival at u_view/$pin"
      }
      puts $stream [format "%s %s %s %.5f" $pin $state $side [sta::time_sta_ui [$worst arrival]]]
    }
  }
}
close $stream
