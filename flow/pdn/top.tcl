# top rows: rails, straps in the top's own regions, mesh up to M9
# The routing obstructions over the partitions keep the M5 and M6 straps out of them, and
# the M6 straps sit at the partitions' own strap positions so that they block no bus track.
set partition_box [[[ord::get_db_block] findInst [lindex $partition_order 0 0]] getBBox]
set partition_y [um [$partition_box yMin]]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width [dict get $top_strap_m5 width] -spacing [dict get $top_strap_m5 spacing] \
  -pitch [dict get $top_strap_m5 pitch] -offset [dict get $top_strap_m5 offset]
# The offset is taken back by whole pitches so that one pair also lies in the south
# channel, whose M5 stubs would otherwise reach M7 only through the east and west regions.
set m6_offset [expr {$partition_y + [dict get $strap_m6 offset]}]
set m6_offset [expr {$m6_offset - floor($m6_offset / [dict get $strap_m6 pitch]) * [dict get $strap_m6 pitch]}]
add_pdn_stripe -grid top -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset $m6_offset
# The M7 straps feed the partitions' M6 supply pins, and the drop analysis feeds each
# partition's current into its pins at the partition's centre. Along a 0.288 um M6 pin
# (1.3 ohm/um) that current reaches the nearest M7 crossings, so the M7 pitch is the
# partitions' own M6 pitch, and the offset puts the centre of the first partition of
# top_strap_m7_centred_on's kind (bank 0) midway between a VDD and a VSS strap. The banks
# stand 21.6 M7 pitches apart, so the other banks' centres lie off the midpoint: each
# lies 0.27 to 0.81 um from the nearest strap of one supply and 1.89 to 2.43 um from the
# nearest strap of the other (Hubli-BEV integration, section Routing over the block).
set centred [lindex [lsearch -all -inline -index 1 $partition_order $top_strap_m7_centred_on] 0 0]
set centred_box [[[ord::get_db_block] findInst $centred] getBBox]
set centre [um [expr {([$centred_box xMin] + [$centred_box xMax]) / 2}]]
set m7_pitch [dict get $top_strap_m7 pitch]
set m7_offset [expr {$centre - ([dict get $top_strap_m7 width] + [dict get $top_strap_m7 spacing]) / 2.0}]
set m7_offset [expr {round(1000 * ($m7_offset - floor($m7_offset / $m7_pitch) * $m7_pitch)) / 1000.0}]
dict set top_strap_m7 offset $m7_offset
utl::info FLW 140 [format "M7 straps every %.3f um a supply from %.3f um, about the centre of %s at %.3f um" \
  $m7_pitch $m7_offset $centred $centre]
foreach layer {M7 M8 M9} {
  set strap [set top_strap_[string tolower $layer]]
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at pdngen's default pitch break the via spacing rules. The M7
# straps are as wide as the M6 ones so that V6 takes the kit's bar cuts, which the
# deck's rule on a cut's width against its M7 wants, and V7, which has no bar cut,
# is thinned under the wide M8 straps to a third of pdngen's count.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partitions -macro -cells [lsort -unique [lmap entry $partition_order {lindex $entry 1}]] \
  -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# camera SRAMs: supply pins on M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
