package require json

# the specification's static drop per rail, top and partition together
set rail_limit_pct 3.0

if {[llength $argv] < 2} {
  puts stderr "usage: ir_sum.tcl TOP_REPORT PARTITION_REPORT..."
  exit 2
}
set failures {}

# drop of each rail at one level, from its sign-off report
# A report that gives one figure for the level carries its worst rail, which then
# stands for every rail.
proc rail_drops {file} {
  if {![file exists $file]} {
    error "no report $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[catch {json::json2dict $text} report]} {
    error "$file: $report"
  }
  if {[dict exists $report not_run] && "ir" in [dict get $report not_run]} {
    error "$file: the ir check was not run"
  }
  if {![dict exists $report checks ir]} {
    error "$file: no ir check"
  }
  set check [dict get $report checks ir]
  if {[dict get $check status] ni {pass fail}} {
    error "$file: the ir check is [dict get $check status]"
  }
  set figures [dict merge [dict get $report figures] [dict get $check figures]]
  set drops [dict create]
  dict for {name value} $figures {
    if {[regexp {^ir_drop_pct[_.:/](\w+)$} $name -> rail]} {
      dict set drops $rail $value
    }
  }
  if {[dict size $drops] == 0} {
    if {![dict exists $figures ir_drop_pct]} {
      error "$file: no ir_drop_pct figure"
    }
    dict set drops worst [dict get $figures ir_drop_pct]
  }
  # a check's figures carry their value with its recording state
  dict for {rail value} $drops {
    if {[llength $value] > 1 && [llength $value] % 2 == 0 && [dict exists $value value]} {
      set value [dict get $value value]
      dict set drops $rail $value
    }
    if {![string is double -strict $value]} {
      error "$file: ir_drop_pct of $rail is '$value'"
    }
  }
  return $drops
}

proc drop_of {drops rail} {
  if {[dict exists $drops $rail]} {
    return [dict get $drops $rail]
  }
  return [dict get $drops worst]
}

set top_report [lindex $argv 0]
if {[catch {rail_drops $top_report} top_drops]} {
  puts "FAIL: $top_drops"
  exit 1
}
foreach partition_report [lrange $argv 1 end] {
  if {[catch {rail_drops $partition_report} drops]} {
    lappend failures $drops
    continue
  }
  set rails [lsort -unique [concat [dict keys $top_drops] [dict keys $drops]]]
  if {[llength $rails] > 1} {
    set rails [lsearch -all -inline -not -exact $rails worst]
  }
  foreach rail $rails {
    set top [drop_of $top_drops $rail]
    set own [drop_of $drops $rail]
    set sum [expr {$top + $own}]
    puts [format "%-40s %-6s top %.2f%% + partition %.2f%% = %.2f%%" $partition_report $rail $top $own $sum]
    if {$sum > $rail_limit_pct} {
      lappend failures [format "%s %s: %.2f%% over %.1f%%" $partition_report $rail $sum $rail_limit_pct]
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: top and partition drops add up to at most $rail_limit_pct% on every rail"
