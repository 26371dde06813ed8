source $::env(FLOW_DIR)/handoff_open.tcl
source $::env(FLOW_DIR)/port_slacks.tcl

open_final $::env(CORNER)
set ::clock_tree_built 1
read_constraints

# The top's hand-off SDCs count from flat timing's edges. The database keeps the
# constraints as signed off, and each port slack is moved by the distance between the
# two edges of its clock, so that both sides count from flat timing's edge.
set shifts {}
if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  lassign [read_flat_edges $::env(FLAT_REPORT) $::env(CORNER) $::env(MODE)] flat_commit flat_edges
  set stream [open $::env(SDC_FILE)]
  set text [read $stream]
  close $stream
  foreach {all variable clock} [regexp -all -line -inline {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    if {![dict exists $flat_edges $clock]} {
      utl::error FLW 129 "$::env(FLAT_REPORT) gives no reference edge of $clock"
    }
    set pin [dict get [set ::$variable] -reference_pin]
    lassign [reference_arrivals $pin $clock] late early
    lassign [dict get $flat_edges $clock] flat_pin flat_late flat_early
    dict set shifts $clock [list [expr {$flat_late - $late}] [expr {$flat_early - $early}]]
    puts [format "%s: budgets moved from %s (%.3f, %.3f ps) to flat timing's %s (%.3f, %.3f ps)" \
      $clock [get_full_name $pin] $late $early $flat_pin $flat_late $flat_early]
  }
  if {![dict size $shifts]} {
    utl::error FLW 128 "$::env(SDC_FILE) takes no port budget from at_mean_arrival"
  }
}
write_port_slacks $::env(SLACK_FILE) $shifts
