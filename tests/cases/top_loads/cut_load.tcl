# a copy of the top's database in which the loads of one of its own cells' outputs are cut
source $::env(FLOW_DIR)/open.tcl
read_physical_views
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match *_ASAP7_75t_* [[$inst getMaster] getName]] ||
      [string match clk* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  puts "cut the loads of [$inst getName]/Y"
  break
}
write_db $::env(CUT_ODB)
