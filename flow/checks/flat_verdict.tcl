# Verdict on the flat timing reports of flow/flat_timing.tcl: every report complete, and
# setup and hold slack not negative (slack), or registers within the specification's
# 30 ps of the mean clock arrival and the register pairs of every link between the
# levels within 10 ps (skew), or both (all). A report that is missing, incomplete or not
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

# The boundary figure must be the worst link of the boundary skew section, and the
# links that it counts must all have a row there.
proc boundary_verdict {report text} {
  global judged
  upvar figures figures
  set pattern {^boundary register skew over (\d+) links: ([-0-9.]+) ps at ([^,]+), (within target|over target)$}
  if {![regexp -line $pattern $text -> count value link verdict]} {
    miss $report "no boundary skew line"
    return
  }
  if {![regexp {\n## boundary skew\n(.*?)\n## } $text -> rows]} {
    miss $report "no boundary skew section"
    return
  }
  set links 0
  set worst 0.0
  set worst_link -
  foreach row [split $rows \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(.*)$} $row -> name edge launch capture least greatest]} {
      incr links
      if {$least eq "-" && $greatest eq "-"} {
        continue
      }
      if {![string is double -strict $least] || ![string is double -strict $greatest]} {
        miss $report "link row not understood: $row"
        return
      }
      foreach skew [list $least $greatest] {
        if {abs($skew) > $worst} {
          set worst [expr {abs($skew)}]
          set worst_link "$name $edge"
        }
      }
    }
  }
  if {$links != $count} {
    miss $report "the boundary figure counts $count links, the section has $links rows"
    return
  }
  if {abs($worst - $value) > 0.05} {
    miss $report "the boundary figure $value ps is not the worst link, $worst_link at $worst ps"
    return
  }
  lappend figures "boundary skew $value ps ($link)"
  if {$verdict ne "within target" && $judged ne "slack"} {
    miss $report "boundary skew $value ps at $link, $verdict"
  }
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
  if {![regexp -line {^registers off the mean: ([-0-9.]+) ps, (within target|over target)$} $text -> value verdict]} {
    miss $report "no register arrival line"
  } else {
    lappend figures "register arrival $value ps"
    if {$verdict ne "within target" && $judged ne "slack"} {
      miss $report "register arrival $value ps, $verdict"
    }
  }
  boundary_verdict $report $text
  puts "$report: [join $figures {, }]"
}
if {$misses} {
  puts "FAIL: $misses misses in [llength $argv] flat timing reports"
  exit 1
}
puts "PASS: $judged in [llength $argv] flat timing reports"
