source $::env(FLOW_DIR)/open.tcl

# The final database at one corner with that corner's SPEF, read before any constraint
# as the sign-off reads them, so that the port budgets count from the register that
# the extracted tree makes nearest the mean.
proc open_final {corner} {
  global out_dir level platform_dir lib_dir vt_list sram_lib top_blocks
  if {$corner eq "typical"} {
    source $platform_dir/liberty_suppressions.tcl
    foreach vt $vt_list {
      set name [dict get {L LVT R RVT SL SLVT} $vt]
      foreach lib [list AO_${name}_TT_nldm_211120.lib.gz INVBUF_${name}_TT_nldm_220122.lib.gz \
          OA_${name}_TT_nldm_211120.lib.gz SEQ_${name}_TT_nldm_220123.lib SIMPLE_${name}_TT_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
      }
    }
    read_liberty $sram_lib
    foreach block $top_blocks {
      read_liberty $::env(BLOCKS_DIR)/$block/$block.typical.lib
    }
    read_db $out_dir/final.odb
    set_wire_estimates
  } else {
    open_stage final $corner
  }
  read_spef $out_dir/views/$level.$corner.spef
}
