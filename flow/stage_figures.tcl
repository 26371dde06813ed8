package require md5

# One line of a stage's figures, ending its log, so that builds on two machines can be
# compared from their logs alone. The sums cover every instance's master and placement
# and every net's routing as the DEF gives it.
proc stage_figures {level stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set instances 0
  set area 0.0
  set clock_buffers 0
  set placement {}
  foreach inst [lsort -command compare_names [$block getInsts]] {
    set master [$inst getMaster]
    incr instances
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match clkbuf* [$inst getName]] || [string match sram_clock* [$inst getName]]} {
      incr clock_buffers
    }
    lappend placement "[$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  set hpwl 0
  set wire 0
  set entries 0
  foreach net [lsort -command compare_names [$block getNets]] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 1} {
      set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    set net_wire [$net getWire]
    if {$net_wire ne "NULL"} {
      set length [$net_wire length]
      set count [$net_wire count]
      incr wire $length
      incr entries $count
    }
  }
  set routing_sum d41d8cd9
  if {$wire} {
    close [file tempfile def .def]
    write_def $def
    set routing_sum [string range [exec sh -c "sed -n '/^NETS /,/^END NETS/p' $def | md5sum"] 0 7]
    file delete $def
  }
  set line [format "stage-figures %s %s: instances %d, instance area %.3f um2, hpwl %.1f um, wire data %d, wire entries %d, clock buffers %d, placement sum %s, routing sum %s" \
    $level $stage $instances [expr {$area / $dbu / $dbu}] [expr {double($hpwl) / $dbu}] \
    $wire $entries $clock_buffers \
    [string range [string tolower [md5::md5 -hex [join $placement \n]]] 0 7] \
    $routing_sum]
  puts $line
  return $line
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# files that a stage writes instead of a database, without their date lines
proc file_figures {level stage paths} {
  set sums {}
  foreach path $paths {
    set lines [lindex [exec wc -l $path] 0]
    set sum [string range [exec sh -c {grep -Ev '^[[:space:]]*(\*DATE|date[[:space:]]*:|# written )' "$1" | md5sum} sh $path] 0 7]
    lappend sums "[file tail $path] $lines lines sum $sum"
  }
  set line "stage-figures $level $stage: [join $sums {, }]"
  puts $line
  return $line
}
