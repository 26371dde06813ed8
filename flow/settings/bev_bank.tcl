# synthesis
set synth_blackboxes {}
set synth_keep_modules {bev_chain_adder$*}
set synth_keep_delay_ps 250
# the lane groups' weight copies, which would otherwise merge into one register
set synth_keep_registers {
  bev_lane_group$*/w:weight*
}

# floorplan
set utilization_target 0.50
set planned_width 108.0
set top_blocks {}

# SRAM columns from west to east, with the lane group that reads each facing pair
set sram_columns {
  {u_sram0.* MY}
  {u_sram1.* R0}
  {u_sram2.* MY}
  {u_sram3.* R0}
}
set station_strip_width 5.0
set sram_pair_gap 4.0

# pins
set west_ports {}

# power grid
set pdn_grid partition

# scan
set scan_chain_clocks {clk clk}
set sync_first_stage_patterns {}

# placement
set utilization_band {0.45 0.56}