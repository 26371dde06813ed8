source $::env(FLOW_DIR)/open.tcl
open_stage pdn

# swap every flop for its scan twin
# SDFHx1 has pins that DFFHQNx1 lacks, so each flop is rebuilt under its own name
# with the same D, CLK and QN nets, SE on scan_en and SI left for stitching.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 50 "no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] == 0 && ![string match DFF* $master]} {
    continue
  }
  if {$master ne $flop_cell} {
    if {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      lappend others "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
if {[llength $others]} {
  utl::error FLW 51 "flops without a scan twin: [lrange $others 0 9]"
}
global_connect
utl::info FLW 52 "$swapped flops replaced by $scan_flop_cell"

write_stage scan
