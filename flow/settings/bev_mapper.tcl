# synthesis
set synth_blackboxes {}

# floorplan
set utilization_target 0.58
set planned_width 38.0
set top_blocks {}
set sram_columns {}

# pins
set west_ports {req_* csr_*}

# power grid
set pdn_grid partition

# scan
set scan_chain_clocks {clk clk}
set sync_first_stage_patterns {}

# placement
set utilization_band {0.52 0.64}
