# clock
create_clock -name clk -period 943.4 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# feature SRAMs, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# functional mode holds scan_en low, so the scan flops and clock gates pass functional data only
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# neighbor and fill stations, west strip
set_input_delay {*}$clk_edge -max 620 [get_ports {nbr_in* rfill_in* cfill_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {nbr_in* rfill_in* cfill_in*}]

# neighbor and fill feedthrough, from the west strip across the bank
set_output_delay {*}$clk_edge -max 320 [get_ports {nbr_out* rfill_out* cfill_out*}]
set_output_delay {*}$clk_edge -min -30 [get_ports {nbr_out* rfill_out* cfill_out*}]

# partial-sum chain
set_input_delay {*}$clk_edge -max 210 [get_ports psum_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports psum_in*]
set_output_delay {*}$clk_edge -max 730 [get_ports psum_out*]
set_output_delay {*}$clk_edge -min -30 [get_ports psum_out*]

# reset station, status and scan links, south channel
set_input_delay {*}$clk_edge -max 470 [get_ports {rst bank_id* scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {rst bank_id* scan_en scan_in*}]
set_output_delay {*}$clk_edge -max 470 [get_ports {rad_fill_conflict scan_out*}]
set_output_delay {*}$clk_edge -min -30 [get_ports {rad_fill_conflict scan_out*}]

# bank_id is a strap that the top ties to a constant for each bank, so its paths to the
# packet select, the fill match and the SRAM addresses never switch in functional mode
set_false_path -from [get_ports bank_id*]
