# clocks
create_clock -name clk -period 943.4 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# camera SRAMs, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# functional mode holds scan_en low, so the scan flops and clock gates pass functional data only
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# clk: cell request
set_input_delay {*}$clk_edge -max 424 [get_ports {req_valid req_coord* req_offset* req_tag*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {req_valid req_coord* req_offset* req_tag*}]
set_output_delay {*}$clk_edge -max 377 [get_ports req_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports req_ready]

# clk: radar fill
set_input_delay {*}$clk_edge -max 424 [get_ports rad_fill_*]
set_input_delay {*}$clk_edge -min 0 [get_ports rad_fill_*]

# clk: camera fill
set_input_delay {*}$clk_edge -max 519 [get_ports cam_fill_*]
set_input_delay {*}$clk_edge -min 0 [get_ports cam_fill_*]

# clk: fused output
set_output_delay {*}$clk_edge -max 377 [get_ports out_*]
set_output_delay {*}$clk_edge -min 0 [get_ports out_*]

# clk: scan chains 0 and 1
set_input_delay {*}$clk_edge -max 424 [get_ports {scan_en scan_in[0] scan_in[1]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_in[0] scan_in[1]}]
set_output_delay {*}$clk_edge -max 377 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[0] scan_out[1]}]

# cfg_clk: register port
set_input_delay {*}$cfg_edge -max 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_edge -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {reg_ack reg_rdata*}]

# cfg_clk: scan chain 2
set_input_delay {*}$cfg_edge -max 424 [get_ports {scan_in[2]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$cfg_edge -max 377 [get_ports {scan_out[2]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[2]}]

# asynchronous resets
# rst_n and cfg_rst_n reach only the first flop of their bev_sync, so the wire from the pin
# is bounded to one clk period instead of being timed against a clock
set_max_delay -ignore_clock_latency 943.4 -from [get_ports {rst_n cfg_rst_n}]
# the synchronizer takes the reset at any time, so no hold check applies to these pins
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register crossing
# clk and cfg_clk are asynchronous. The request level crosses into clk through bev_sync, and the
# held address and data are stable for two clk edges before they are taken, so one clk period
# bounds their skew
set_max_delay -ignore_clock_latency 943.4 -from [get_clocks cfg_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks, the synchronizer and the held buses cover it
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the acknowledge level and the clk reset flag cross into cfg_clk through bev_sync, and the read
# data is held until the request level falls, so one clk period bounds their skew
set_max_delay -ignore_clock_latency 943.4 -from [get_clocks clk] -to [get_clocks cfg_clk]
# no hold check between asynchronous clocks, the synchronizer and the held read data cover it
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
