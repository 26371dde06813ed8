# partitions, SRAMs and each supply wire and via array, as CLASS NAME X0 Y0 X1 Y1 in um
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(PLACES) w]

proc put {stream class name box} {
  global scale
  puts $stream [format "%s %s %.4f %.4f %.4f %.4f" $class $name \
    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# partitions and SRAMs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set class [expr {[$master getName] in $::env(PARTITIONS) ? "partition" : "macro"}]
  put $stream $class [$master getName] [$inst getBBox]
}

# supply grid, vias by their cut layer
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
        set cut [string map {M V} [[$via getBottomLayer] getName]]
        put $stream grid $cut $wire
      } else {
        put $stream grid [[$wire getTechLayer] getName] $wire
      }
      incr wires
    }
  }
}
close $stream
if {$wires == 0} {
  utl::error FLW 160 "no supply wires in $::env(ODB)"
}
utl::info FLW 161 "$wires supply shapes written to $::env(PLACES)"
