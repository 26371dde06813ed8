set here [file dirname [info script]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $here/../tree_model/block.lib
read_verilog $here/top.v
link_design macro_top
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# a path end lives until the next search, so each figure is read at once
proc figures {label} {
  set clock_vertex [lindex [[sta::find_pin u_block/clk] vertices] 0]
  set end [lindex [find_timing_paths -to u_block/d -path_delay max] 0]
  set setup [sta::time_sta_ui [$end margin]]
  set end [lindex [find_timing_paths -to u_block/d -path_delay min] 0]
  set hold [sta::time_sta_ui [$end margin]]
  set clock_to_q {}
  foreach side {max min} {
    set end [lindex [find_timing_paths -from u_block/clk -path_delay $side] 0]
    set arrival [$end data_arrival_time]
    set clock_time [[sta::vertex_worst_arrival_path_rf $clock_vertex rise $side] arrival]
    lappend clock_to_q [sta::time_sta_ui [expr {$arrival - $clock_time}]]
  }
  puts [format "%-20s setup %6.2f  hold %5.2f  clk to q late %6.2f early %6.2f" $label $setup $hold {*}$clock_to_q]
}

figures "no derate"
set_timing_derate -early 0.95
set_timing_derate -late 1.05
figures "sign-off derates"
unset_timing_derate
set_timing_derate -cell_check -early 0.95
set_timing_derate -cell_check -late 1.05
figures "cell_check derates"
unset_timing_derate
puts "clock latency, no derate"
report_clock_latency -include_internal_latency -digits 1
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "clock latency, sign-off derates"
report_clock_latency -include_internal_latency -digits 1
