# clock
create_clock -name clk -period 943.4 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds scan_en low, so the scan flops and clock gates pass functional data only
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# cell request, from the top's ports through its west strip
set_input_delay {*}$clk_edge -max 500 [get_ports {req_valid req_coord* req_offset* req_tag*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {req_valid req_coord* req_offset* req_tag*}]
set_output_delay {*}$clk_edge -max 460 [get_ports req_ready]
set_output_delay {*}$clk_edge -min -30 [get_ports req_ready]

# fills in, from the top's ports through its west strip
set_input_delay {*}$clk_edge -max 500 [get_ports rfill_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports rfill_in*]
set_input_delay {*}$clk_edge -max 595 [get_ports cfill_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports cfill_in*]

# neighbors and fills out, to bank 0
set_output_delay {*}$clk_edge -max 320 [get_ports {nbr_out* rfill_out* cfill_out*}]
set_output_delay {*}$clk_edge -min -30 [get_ports {nbr_out* rfill_out* cfill_out*}]

# register bus, to and from the top's register block
set_input_delay {*}$clk_edge -max 470 [get_ports {csr_valid csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {csr_valid csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$clk_edge -max 470 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$clk_edge -min -30 [get_ports {csr_ack csr_rdata*}]

# reset station and scan links, south channel
set_input_delay {*}$clk_edge -max 470 [get_ports {rst scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {rst scan_en scan_in*}]
set_output_delay {*}$clk_edge -max 470 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min -30 [get_ports scan_out*]
