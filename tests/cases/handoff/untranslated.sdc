create_clock -name clk -period 943.4 [get_ports clk]
set_propagated_clock [get_clocks clk]
source /opt/signoff/sdc.tcl

# request budget from the mean arrival as a number
set clk_mean [mean_clock_arrival clk]
set_input_delay -clock clk -max [expr {500 + $clk_mean}] [get_ports req_valid]
