source $::env(FLOW_DIR)/settings/common.tcl
set corner $::env(CORNER)
set liberty $::env(VIEW_LIB)

proc fail {message} {
  puts "EDGES-ERROR $message"
  exit 1
}

# the delay of the constraints' driving cell into each input pin of the view, with and
# without the derates, and the slew that it gives there, as a level above times them
# in front of the pin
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
set inputs [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : input;} $text]
set inputs [lmap {all name} $inputs {set name}]
if {![llength $clocks]} {
  fail "$liberty has no clock pin"
}
set buses [dict create]
foreach pin $inputs {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $pin {}
  }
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
puts $stream "module view_edges ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  if {[llength $bits]} {
    puts $stream "  input \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
  } else {
    puts $stream "  input $bus;"
  }
}
puts $stream "  $cell u_view ([join [lmap bus [dict keys $buses] {format ".%s(%s)" $bus $bus}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design view_edges

foreach pin $clocks {
  create_clock -name $pin -period 1000 [get_ports $pin]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $drive_cell -pin $drive_pin [all_inputs]
set data [lmap pin $inputs {expr {$pin in $clocks ? [continue] : $pin}}]
set_input_delay 0 -clock [lindex $clocks 0] [get_ports $data]

set stream [open $::env(EDGES_FILE) w]
puts $stream "# arrivals and slews in ps at the view's input pins behind the constraints' driving"
puts $stream "# cell, the clocks' rising edge, at the $corner corner; written by flow/view_edges.tcl"
foreach state {derated plain} {
  if {$state eq "derated"} {
    foreach {all side value} $derates {
      set_timing_derate -$side $value
    }
  } else {
    unset_timing_derate
  }
  sta::find_requireds
  if {$state eq "plain"} {
    foreach pin $inputs {
      foreach side {min max} {
        foreach edge [expr {$pin in $clocks ? "rise" : "rise fall"}] {
          set slew [get_property [get_pins u_view/$pin] slew_${side}_$edge]
          if {![string is double -strict $slew]} {
            fail "no $side $edge slew at u_view/$pin"
          }
          puts $stream [format "%s slew %s %s %.5f" $pin $side $edge $slew]
        }
      }
    }
  }
  foreach pin $inputs {
    set vertex [lindex [[sta::find_pin u_view/$pin] vertices] 0]
    foreach side {min max} {
      foreach edge [expr {$pin in $clocks ? "rise" : "rise fall"}] {
        set worst [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$worst eq "NULL"} {
          fail "no $side $edge arrival at u_view/$pin"
        }
        puts $stream [format "%s %s %s %s %.5f" $pin $state $side $edge [sta::time_sta_ui [$worst arrival]]]
      }
    }
  }
}
close $stream
