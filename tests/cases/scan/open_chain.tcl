# a copy of the top's database in which scan_in[0] reaches nothing
source $::env(FLOW_DIR)/open.tcl
read_physical_views
read_db $::env(ODB)
set block [ord::get_db_block]
set port [$block findBTerm "scan_in\[0\]"]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error CHK 20 "$::env(ODB) has no connected scan_in\[0\]"
}
set cut 0
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    incr cut
  }
}
if {$cut == 0} {
  utl::error CHK 21 "scan_in\[0\] of $::env(ODB) drives no pin"
}
puts "left scan_in\[0\] open at $cut pins"
write_db $::env(CUT_ODB)
