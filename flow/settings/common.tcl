# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

# threshold flavors, the first one gives flops, ties and clock buffers
set vt_list {L R SL}
set vt_primary [lindex $vt_list 0]
set slvt_share_max 0.32

proc slow_libs {vt} {
  global lib_dir
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  return [list \
    $lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz]
}

proc fast_libs {vt} {
  global lib_dir
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  return [list \
    $lib_dir/asap7sc7p5t_AO_${name}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${name}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${name}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${name}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${name}_FF_nldm_211120.lib.gz]
}

set slow_lib_files {}
set fast_lib_files {}
set cell_lef_files {}
foreach vt $vt_list {
  lappend slow_lib_files {*}[slow_libs $vt]
  lappend fast_lib_files {*}[fast_libs $vt]
  lappend cell_lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set seq_lib_primary [lindex [slow_libs $vt_primary] 3]

# synthesis
set clock_period_ps 943.4
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set adder_extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set tie_high_cell [list TIEHIx1_ASAP7_75t_$vt_primary H]
set tie_low_cell [list TIELOx1_ASAP7_75t_$vt_primary L]
set pass_buffer_cell [list BUFx2_ASAP7_75t_$vt_primary A Y]
set abc_driver_cell BUFx2_ASAP7_75t_$vt_primary
set abc_load_ff 3.898

# only DFFHQNx1 has a scan twin (SDFHx1) with the same footprint class, so every
# other flop is barred; the kit's x1p and xp cells are barred for routability
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
  DFFLQ* DFFASR* DHL* DLL*
}

# scan
set flop_cell DFFHQNx1_ASAP7_75t_$vt_primary
set scan_flop_cell SDFHx1_ASAP7_75t_$vt_primary

# floorplan
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_$vt_primary
set macro_halo 2.0

# routing layers
set min_routing_layer M2
set min_clock_layer M4
set signal_wire_layers {M2 M3}
set clock_wire_layers {M5}

# placement
set place_density 0.60
set hold_buffer_cell BUFx2_ASAP7_75t_$vt_primary
set repair_utilization_max 75

# slack that placement keeps for the clock tree's skew, in ps
set setup_repair_margin 20.0
