set here [file dirname [info script]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $here/block.lib
read_verilog $here/tree.v
link_design tree
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay -clock clk 0 [get_ports {din bin}]
set_output_delay -clock clk 0 [get_ports {dout bout}]
set_load 4 [all_outputs]

report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1

proc model_figures {label} {
  set model [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] tree_model.[pid].lib]
  write_timing_model -library_name tree_model -cell_name tree $model
  set stream [open $model r]
  set text [read $stream]
  close $stream
  file delete $model
  set pattern {timing_type : (\w+_clock_tree_path);\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);}
  foreach {all kind rise fall} [regexp -all -inline $pattern $text] {
    puts [format "write_timing_model %s%s rise %.1f fall %.1f" $label $kind $rise $fall]
  }
  regexp {pin\("dout"\).*?cell_rise\(template_1\) \{.*?values\("([^,]+),} $text -> delay
  puts [format "write_timing_model %sclk to dout at the least load %.1f" $label $delay]
}

model_figures ""

# the same with derates and clock uncertainty, which the model leaves out
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 28 [get_clocks clk]
model_figures "with derates, "
