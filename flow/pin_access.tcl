# Pin access of a placement, and the detailed router's stops on a pin
# pin_access runs the detailed router's pin access step on the placement as it stands,
# as flow/global_route.tcl does before the first global route, and writes each pin's
# access points into the database, where they are read here. The routing layers are to
# be set before.

# every connected signal pin of a cell with no preferred access point, and every
# connected pin of a macro or partition with no access point at all, as inst/pin
proc access_misses {} {
  utl::redirectStringBegin
  set failed [catch {pin_access} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 230 "pin_access failed: $message"
  }
  if {![regexp {Complete pin access} $log]} {
    utl::error FLW 231 "pin_access printed no 'Complete pin access'"
  }
  set misses {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set block_pins [$master isBlock]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      if {$block_pins} {
        set points [$iterm getAccessPoints]
      } else {
        set points [$iterm getPrefAccessPoints]
      }
      if {![llength $points]} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {!$pins} {
    utl::error FLW 232 "no connected pin to check for access"
  }
  return $misses
}

# The new cells of an ECO legalised with every other placed cell LOCKED, then the pin
# access checked. Where a pin has none, each new cell within one site and one row of
# its cell is padded by two sites on each side, so that it abuts no other cell, and is
# placed again from where it stood before legalisation; three rounds at most. Each
# round's figures go to the report; the padded cells are returned.
proc place_new_cells {new_cells report} {
  global min_routing_layer top_routing_layer min_clock_layer
  set block [ord::get_db_block]
  set locked {}
  set places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [$inst getLocation]
    if {![dict exists $new_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock $min_clock_layer-$top_routing_layer
  set padded {}
  detailed_placement
  for {set round 1} {1} {incr round} {
    set misses [access_misses]
    set stream [open $report a]
    puts $stream "pin access round $round: pins without an access point [llength $misses][expr {[llength $misses] ? " ([join $misses {, }])" : ""}]"
    close $stream
    if {![llength $misses] || $round == 3} {
      break
    }
    set suspects {}
    foreach pin $misses {
      set box [[$block findInst [file dirname $pin]] getBBox]
      set x0 [expr {[$box xMin] - $site_width}]
      set x1 [expr {[$box xMax] + $site_width}]
      set y0 [expr {[$box yMin] - $row_height}]
      set y1 [expr {[$box yMax] + $row_height}]
      set found 0
      foreach name [dict keys $new_cells] {
        set cell_box [[$block findInst $name] getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
          incr found
          if {[lsearch -exact $suspects $name] < 0} {
            lappend suspects $name
          }
        }
      }
      if {!$found} {
        utl::error FLW 216 "$pin has no access point, and no new cell stands within a site and a row of its cell"
      }
    }
    foreach name $suspects {
      if {[lsearch -exact $padded $name] < 0} {
        lappend padded $name
      }
      set_placement_padding -instances [list $name] -left 2 -right 2
      [$block findInst $name] setLocation {*}[dict get $places $name]
    }
    set stream [open $report a]
    puts $stream "  padded and placed again: [join $suspects {, }]"
    close $stream
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength $misses]} {
    utl::error FLW 217 "[llength $misses] pins without an access point after three rounds of placement: [join $misses {, }]"
  }
  return $padded
}

# One detailed route, with the gcell grid's origin moved SHIFT gcells south-west: the
# grid lines stay where they were, so the guides keep their alignment, and every
# iteration's worker edges move by SHIFT gcells. The grid is put back after the route.
# A stop of the router with DRT-1231 on a pin stops the stage with FLW-0219 and the
# pin's name; any other error stops it as it is.
proc route_in_detail {drc_report shift} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    utl::error FLW 219 "the detailed route needs a gcell grid of one pattern in x and one in y"
  }
  lassign [$grid getGridPatternX 0] x0 nx step_x
  lassign [$grid getGridPatternY 0] y0 ny step_y
  set_gcell_grid $grid [expr {$x0 - $shift * $step_x}] [expr {$nx + $shift}] $step_x \
    [expr {$y0 - $shift * $step_y}] [expr {$ny + $shift}] $step_y
  file delete $drc_report
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set_gcell_grid $grid $x0 $nx $step_x $y0 $ny $step_y
  if {$failed} {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      utl::error FLW 219 "the detailed router stopped on $pin (DRT-1231) with the gcell grid moved by $shift gcells"
    }
    error $message
  }
}

proc set_gcell_grid {grid x0 nx step_x y0 ny step_y} {
  $grid resetGrid
  $grid addGridPatternX $x0 $nx $step_x
  $grid addGridPatternY $y0 $ny $step_y
}

# The whole global route of a placement, on the access points that pin access gives the
# placement as it stands, and not on those that the database holds from the session
# that placed it (flow/global_route.tcl says why). ROUTE is the global route command,
# run in the caller's scope.
proc route_from_placement {route} {
  utl::redirectStringBegin
  set failed [catch {pin_access} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 233 "pin_access failed: $message"
  }
  if {![regexp {Complete pin access} $log]} {
    utl::error FLW 234 "pin_access printed no 'Complete pin access'"
  }
  uplevel 1 $route
}
