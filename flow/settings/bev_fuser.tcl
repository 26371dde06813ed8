# synthesis
# The reset registers of the register block, the camera gather and the merge, and the
# release stage of the reset stations take the same input and would become one flop, which
# then drives both ends of the die.
set synth_blackboxes {bev_mapper bev_bank}
set synth_keep_registers {
  bev_reg_block$*/w:reset
  bev_camera_gather$*/w:reset
  bev_radar_merge$*/w:reset
  bev_reset_stations$*/w:release_stage
}

# constraints
# the reset pins are asynchronous and bounded by set_max_delay only, with no input delay
set max_delay_inputs {rst_n cfg_rst_n}

# floorplan
set top_blocks {bev_mapper bev_bank}
set south_channel_height 6.0
set west_strip_width 6.0
set partition_channel_width 5.0
set partition_channel_max 10.0
set aspect_ratio_limits {4.0 5.0}

# partition edges on the M4 and M6 pitches (y) and the site and M5 pitches (x)
set partition_y_grid 0.192
set partition_halo 0.5
set partition_edge_clearance 0.5

# partitions from west to east, all in R0
set partition_order {
  {u_mapper bev_mapper}
  {u_bank0 bev_bank}
  {u_bank1 bev_bank}
  {u_bank2 bev_bank}
  {u_bank3 bev_bank}
}

# camera SRAMs in the east region, facing pairs as in the banks
set camera_sram_columns {
  {u_camera_gather.u_sram0.* MY}
  {u_camera_gather.u_sram1.* R0}
  {u_camera_gather.u_sram2.* MY}
  {u_camera_gather.u_sram3.* R0}
}
set camera_sram_gap 4.0
set camera_strip_width 5.0
set camera_lane_minimum 4.0

# flops held in place, by spot
set anchor_flops {
  u_reset_stations.station$* south_middle
  u_camera_gather.cam_fill_conflict$* east_south
  u_camera_gather.reset$* east_south
  u_radar_merge.reset$* east_north
}

# pins
set west_ports {req_* rad_fill_* cam_fill_* reg_* cfg_clk cfg_rst_n rst_n scan_in*}
set west_south_ports {rst_n scan_in*}
set east_ports {out_* scan_out*}
set south_ports {clk scan_en}

# routing layers
set top_routing_layer M7

# power grid
set pdn_grid top
# VDD and VSS alternate evenly. Each bump pad of 12 um lies over two M9 straps of its
# own supply, because a single strap a pad left 2.6% of drop in the east region.
set top_strap_m5 {width 0.12 spacing 1.23 pitch 2.7 offset 0.3}
# M7 at the partitions' M6 strap pitch, its offset taken from the first bank's centre in
# flow/pdn/top.tcl
set top_strap_m7 {width 0.288 spacing 2.412 pitch 5.4}
set top_strap_m7_centred_on bev_bank
set top_strap_m8 {width 1.6 spacing 3.4 pitch 10.0 offset 4.2}
set top_strap_m9 {width 1.6 spacing 3.4 pitch 10.0 offset 9.2}
set cut_pitch_m6_m7 {0.34 0.096}
set cut_pitch_m7_m8 {0.156 0.156}
set cut_pitch_m8_m9 0.114

# scan
set scan_chain_clocks {clk clk cfg_clk}
set sync_first_stage_patterns {
  u_reset_stations.u_reset_sync.stage1*
  u_reg_block.u_cfg_reset_sync.stage1*
  u_reg_block.u_acknowledge_sync.stage1*
  u_reg_block.u_clk_reset_sync.stage1*
  u_reg_block.u_request_sync.stage1*
}

# placement
# repair_timing counts the partitions into its utilization, so the limit only stops it
# short of the die
set repair_utilization_max 95

# clock tree
# The trunk runs along the south channel from the clk pin, with a repeater every
# trunk_spacing um, and hangs one tap on it for each partition clk pin and each group of
# top registers (the west strip, the south middle and the east region).
set trunk_cell BUFx12f_ASAP7_75t_$vt_primary
set partition_tap_cell BUFx16f_ASAP7_75t_$vt_primary
set register_tap_cell BUFx12f_ASAP7_75t_$vt_primary
set pad_cell BUFx4_ASAP7_75t_R
set trunk_y 1.35
set tap_y 4.05
set trunk_spacing 75.0
set register_groups {
  west {0.0 6.0}
  middle {6.0 520.0}
  east {520.0 1000.0}
}
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_cell BUFx12f_ASAP7_75t_L
set sram_clock_lead 50.0
set sram_clock_cell BUFx4_ASAP7_75t_L
set sram_buffer_delay 25.0
set hold_repair_margin 10.0
# The top's ECO repairs hold into the partitions with this uncertainty at their clk pins
# in place of the 8 ps that sign-off uses. The port budgets count from the top's own mean
# register arrival, which at FF lies after the mean of both levels that flat timing counts
# from, so the west inputs read more hold in the top's session than flat. With the
# partitions' check arcs derated, that edge and the pin's clock slew are what remains.
set partition_hold_uncertainty 16.0
set pads_max 16
set trim_cells {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_R
}
set tap_trim_cells {
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
