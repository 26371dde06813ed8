# partition outline
set partition_height 120.0
set partition_core_margin 1.08
set partition_width_grid 0.432

# feature SRAM row, shared by every partition so that bus pins line up
# The row sits on the M4 pitch so that the SRAM pins land on tracks.
set sram_row_y 18.0
set sram_height 84.0
set sram_width 16.72

# partition power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set partition_top_layer M6
set top_routing_layer M6

# bus pins
# West and east twins share one slot. South and north bands use M4 at every second
# track and M6 after it; the band over the SRAM row uses M6 only, because the SRAMs
# block M1 to M4.
set pin_strap_clearance 0.1
set pin_length 0.3
set partition_buses {
  {cfill 0 138 south}
  {nbr 0 94 north}
  {rfill 256 267 north}
  {rfill 0 255 middle}
  {psum 0 576 middle}
}
set south_pin_pitch 0.96

# placement
set placed_utilization_max 0.70
