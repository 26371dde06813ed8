source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/round_even/common.tcl
read_db $::env(RE_START)
set block [eco_block]
set report $out_dir/reports/eco_insert.rpt
set eco_new_cells {}
set eco_new_nets {}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc output_read {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      return 1
    }
  }
  return 0
}

set read_before [dict create]
foreach inst [$block getInsts] {
  if {[output_read $inst]} {
    dict set read_before [$inst getName] 1
  }
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# the filler comes out here and goes back in the finish stage
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

# tie detect of each radar channel in front of radar_data bit 0
# With sum bits a and held bits b, the low 8 bits of a + b are 0 exactly when
# a0 ^ b0 = 0 and, above bit 0, a[i] ^ b[i] equals the carry a[i-1] | b[i-1]. Each
# mismatch m[i] is then one XOR of two terms, with no carry chain, and bit 0 is kept
# where any m[i] is 1. a | b equals (a ^ b) | a.
set sum_width 18
set bank [$block findInst u_bank3]
if {$bank eq "NULL"} {
  utl::error FLW 206 "no instance u_bank3"
}
# The bank's psum pins stand close together on its edge, and a pin's net routed again
# shorted to the open pin beside it (rfill_out[253] beside psum_out[129]). Where the
# pin's net feeds a buffer, the sum bit is therefore taken behind it, and the pin's own
# wire stays as it was.
proc sum_bit {bank pin} {
  set net [eco_pin_net $bank $pin]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] == 1} {
    return [eco_pin_net [lindex $buffers 0] Y]
  }
  return $net
}

for {set channel 0} {$channel < 32} {incr channel} {
  set flop [eco_register "u_radar_merge.radar_data\[[expr {8 * $channel}]\]"]
  set old_d [eco_pin_net $flop D]
  lassign [eco_location $flop] x y

  # Each bit's cells stand at its held register, whose output then drives one more pin
  # and no long wire. At the result register, an added 19 fF on a held output had cost
  # 36 ps of setup on the adder's path.
  set prefix c${channel}_

  set mismatches {}
  set previous_x {}
  set previous_a {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set a [sum_bit $bank "psum_out\[[expr {$sum_width * $channel + $bit}]\]"]
    set held [eco_register "u_radar_merge.g_channel\[$channel\].held\[$bit\]"]
    lassign [eco_register_output $held] b polarity
    lassign [eco_location $held] held_x held_y
    set master [expr {$polarity ? "XOR2x1_ASAP7_75t_L" : "XNOR2x1_ASAP7_75t_L"}]
    set x_net [eco_cell $master ${prefix}x$bit $held_x $held_y [list A $a B $b]]
    if {$bit == 0} {
      lappend mismatches $x_net
    } else {
      set carry [eco_cell OR2x2_ASAP7_75t_L ${prefix}carry$bit $held_x $held_y [list A $previous_x B $previous_a]]
      lappend mismatches [eco_cell XOR2x1_ASAP7_75t_L ${prefix}m$bit $held_x $held_y [list A $x_net B $carry]]
    }
    set previous_x $x_net
    set previous_a $a
  }
  set low [eco_cell OR4x1_ASAP7_75t_L ${prefix}any_low $x $y \
    [list A [lindex $mismatches 0] B [lindex $mismatches 1] C [lindex $mismatches 2] D [lindex $mismatches 3]]]
  set high [eco_cell OR4x1_ASAP7_75t_L ${prefix}any_high $x $y \
    [list A [lindex $mismatches 4] B [lindex $mismatches 5] C [lindex $mismatches 6] D [lindex $mismatches 7]]]
  set d_iterm [$flop findITerm D]
  $d_iterm disconnect
  set new_d [eco_cell OA21x2_ASAP7_75t_L ${prefix}bit0 $x $y [list A1 $low A2 $high B $old_d]]
  $d_iterm connect $new_d
}

# ID 0x4245_5602 in front of read_hold
# A local read of address 0 (issue with csr_addr 0) loads the ID, so that read now clears
# bit 0 and sets bit 1 of what revision 1 loads.
set hold0 [eco_register "u_reg_block.read_hold\[0\]"]
set hold1 [eco_register "u_reg_block.read_hold\[1\]"]
lassign [eco_location $hold0] x y
set zeros {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [eco_register_output [eco_register "u_reg_block.csr_addr\[$bit\]"]] net polarity
  if {$polarity} {
    utl::error FLW 207 "csr_addr\[$bit\] has a true output, where its inverse is taken"
  }
  lappend zeros $net
}
lassign [eco_register_output [eco_register "u_reg_block.issue"]] issue_n polarity
if {$polarity} {
  utl::error FLW 208 "issue has a true output, where its inverse is taken"
}
set low_zero [eco_cell AND4x1_ASAP7_75t_L id_zero_low $x $y \
  [list A [lindex $zeros 0] B [lindex $zeros 1] C [lindex $zeros 2] D [lindex $zeros 3]]]
set high_zero [eco_cell AND4x1_ASAP7_75t_L id_zero_high $x $y \
  [list A [lindex $zeros 4] B [lindex $zeros 5] C [lindex $zeros 6] D [lindex $zeros 7]]]
set nonzero [eco_cell NAND2x1_ASAP7_75t_L id_nonzero $x $y [list A $low_zero B $high_zero]]
set not_id [eco_cell OR2x2_ASAP7_75t_L id_not_read $x $y [list A $issue_n B $nonzero]]
set id_read [eco_cell NOR2x1_ASAP7_75t_L id_read $x $y [list A $issue_n B $nonzero]]
set d0 [$hold0 findITerm D]
set old_d0 [$d0 getNet]
$d0 disconnect
$d0 connect [eco_cell AND2x2_ASAP7_75t_L id_bit0 $x $y [list A $old_d0 B $not_id]]
set d1 [$hold1 findITerm D]
set old_d1 [$d1 getNet]
$d1 disconnect
$d1 connect [eco_cell OR2x2_ASAP7_75t_L id_bit1 $x $y [list A $old_d1 B $id_read]]

# dead gates swept, until none is left
# The clock tree's dummy loads drive nothing by design, so only a gate whose output
# was read before the ECO can be swept.
set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]
        || ![dict exists $read_before [$inst getName]]} {
      continue
    }
    if {![output_read $inst]} {
      lappend swept "[$inst getName] [$master getName]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      set sweeping 1
    }
  }
}
global_connect

# nets whose pins changed, for the route stage
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
set stream [open $eco_nets_file w]
puts $stream [join [lsort $changed] \n]
close $stream
set stream [open $eco_cells_file w]
foreach inst $eco_new_cells {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream

set stream [open $report w]
puts $stream "cells added [llength $eco_new_cells], nets added [llength $eco_new_nets], nets with changed pins [llength $changed]"
puts $stream "gates swept [llength $swept]"
foreach line $swept {
  puts $stream "  swept $line"
}
puts $stream "filler cells taken out $fillers"
close $stream
puts [exec cat $report]

write_stage eco_insert
