# Verdict on the flat timing reports of flow/flat_timing.tcl: every report complete, and
# setup and hold slack not negative (slack), or registers within the specification's
# 30 ps of the mean clock arrival and boundary registers of neighboring partitions
# within 10 ps (skew), or both (all). A report that is missing, incomplete or not
# understood fails either way.
# usage: tclsh flat_verdict.tcl slack|skew|all REPORT...
set judged [lindex $argv 0]
set argv [lrange $argv 1 end]
if {$judged ni {slack skew all}} {
  puts "FAIL: judge slack, skew or all, not '$judged'"
  exit 1
}
if {![llength $argv]} {
  puts "FAIL: no flat timing report named"
  exit 1
}
set misses 0
proc miss {report text} {
  global misses
  puts "FAIL: $report: $text"
  incr misses
}

foreach report $argv {
  if {![file readable $report]} {
    miss $report "no report"
    continue
  }
  set stream [open $report r]
  set text [read $stream]
  close $stream
  if {[regexp -line {^FLAT-ERROR (.*)$} $text -> message]} {
    miss $report "the run stopped: $message"
    continue
  }
  if {![regexp -line {^## end$} $text]} {
    miss $report "incomplete, no end section"
    continue
  }
  set figures {}
  foreach check {setup hold} {
    if {![regexp -line "^$check\\s+worst\\s+(\[-0-9.\]+) ps\\s+tns\\s+(\[-0-9.\]+) ps\\s+at (\\S+)\$" $text -> worst tns end]} {
      miss $report "no $check slack line"
      continue
    }
    lappend figures "$check $worst ps"
    if {$worst < 0 && $judged ne "skew"} {
      miss $report "$check slack $worst ps at $end"
    }
  }
  foreach {label pattern} {
    "register arrival" {^registers off the mean: ([-0-9.]+) ps, (within target|over target)$}
    "boundary skew" {^boundary register skew between neighboring partitions: ([-0-9.]+) ps, (within target|over target)$}
  } {
    if {![regexp -line $pattern $text -> value verdict]} {
      miss $report "no $label line"
      continue
    }
    lappend figures "$label $value ps"
    if {$verdict ne "within target" && $judged ne "slack"} {
      miss $report "$label $value ps, $verdict"
    }
  }
  puts "$report: [join $figures {, }]"
}
if {$misses} {
  puts "FAIL: $misses misses in [llength $argv] flat timing reports"
  exit 1
}
puts "PASS: $judged in [llength $argv] flat timing reports"
