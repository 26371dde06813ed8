# Every output of the top's own cells must reach a load: an input pin of a cell, a
# partition or an SRAM, or an output port. A partition's outputs that the top leaves
# open are counted apart, by partition pin.
source $::env(FLOW_DIR)/open.tcl
read_physical_views
read_db $::env(ODB)
set block [ord::get_db_block]
set report $::env(WORK_DIR)/top_loads.rpt
file mkdir $::env(WORK_DIR)

set dangling {}
set open_partition_pins {}
set cells 0
set dummy_loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
    continue
  }
  if {![$master isBlock]} {
    incr cells
  }

  # the tree builder's dummy loads balance a clock net and drive nothing by design
  if {[string match clkload* [$inst getName]]} {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      incr dummy_loads
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] in {OUTPUT INOUT}} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend open_partition_pins $name
      } else {
        lappend dangling "$name ([$master getName])"
      }
    }
  }
}

set stream [open $report w]
set summary "top cells $cells, clock dummy loads $dummy_loads, outputs without a load [llength $dangling], open partition or SRAM outputs [llength $open_partition_pins]"
puts $stream $summary
foreach name $dangling {
  puts $stream "no load: $name"
}
foreach name $open_partition_pins {
  puts $stream "open: $name"
}
close $stream
puts $summary
if {$cells == 0} {
  utl::error FLW 150 "no top cell found in $::env(ODB)"
}
if {[llength $dangling]} {
  utl::error FLW 151 "[llength $dangling] outputs of the top's own cells drive nothing, first [lindex $dangling 0]"
}
