# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode holds scan_en high, so every scan flop takes its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# scan links, south channel
set_input_delay {*}$clk_edge -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min -30 [get_ports scan_out*]

# functional ports
set_input_delay {*}$clk_edge -max 2000 [get_ports {rst req_valid req_coord* req_offset* req_tag* rfill_in* cfill_in* csr_valid csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {rst req_valid req_coord* req_offset* req_tag* rfill_in* cfill_in* csr_valid csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$clk_edge -max 2000 [get_ports {req_ready nbr_out* rfill_out* cfill_out* csr_ack csr_rdata*}]
set_output_delay {*}$clk_edge -min -30 [get_ports {req_ready nbr_out* rfill_out* cfill_out* csr_ack csr_rdata*}]
