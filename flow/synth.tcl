yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$level.tcl
file mkdir $out_dir/reports

# cell views
foreach lib [concat $slow_lib_files [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list -D SYNTHESIS --top $level --keep-hierarchy]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# registers that flat synthesis would merge with their equals elsewhere on the die
if {[info exists synth_keep_registers]} {
  foreach wire $synth_keep_registers {
    setattr -set keep 1 $wire %ci1:+\$dff\[Q\]
  }
}

# ABC sees no input delays, so an adder fed from a late port is mapped as a ripple
# chain. Such modules are mapped on their own against a delay target.
if {[info exists synth_keep_modules]} {
  foreach module $synth_keep_modules {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# generic synthesis
synth -flatten -top $level -noabc -extra-map $adder_extra_map -run :fine
synth -flatten -top $level -noabc -extra-map $adder_extra_map -run fine:
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib_primary {*}$dont_use_args
opt

# logic
setundef -zero
set constraint_file $out_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $abc_driver_cell"
puts $stream "set_load $abc_load_ff"
close $stream
set lib_args {}
foreach lib $slow_lib_files {
  lappend lib_args -liberty $lib
}
if {[info exists synth_keep_modules]} {
  abc {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $synth_keep_delay_ps {*}$synth_keep_modules
  abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps $level
  setattr -mod -unset keep_hierarchy
  flatten
} else {
  abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$pass_buffer_cell

# checks
tee -o $out_dir/reports/synth_check.rpt check
check -assert -mapped
tee -o $out_dir/reports/synth_stat.rpt stat {*}$lib_args -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# black boxes
# slang hands each black-box instance the module's parameters, which OpenSTA cannot read
# and a hardened block does not take, so they are dropped from the netlist.
if {[llength $synth_blackboxes]} {
  set stream [open $out_dir/synth.v r]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^(\s*)(\S+) #\($} $line -> indent module] && $module in $synth_blackboxes} {
      set skipping 1
    } elseif {$skipping && [regexp {^\s*\) (\S+) \($} $line -> name]} {
      lappend kept "$indent$module $name ("
      set skipping 0
    } elseif {!$skipping} {
      lappend kept $line
    }
  }
  set stream [open $out_dir/synth.v w]
  puts -nonewline $stream [join $kept \n]
  close $stream
}

# cell counts by flavor
set cells 0
set flops 0
set macros 0
array set flavor {L 0 R 0 SL 0}
set stream [open $out_dir/synth.v r]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*(\S+)\s+\S+\s*\($} $line -> master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr cells
    incr flavor($vt)
    if {[string match DFF* $master]} {
      incr flops
    }
  } else {
    incr macros
  }
}
close $stream
set slvt_share [expr {$cells ? double($flavor(SL)) / $cells : 0.0}]
set stream [open $out_dir/reports/synth_cells.rpt w]
puts $stream [format "%-16s %s" level $level]
puts $stream [format "%-16s %d" cells $cells]
puts $stream [format "%-16s %d" flops $flops]
puts $stream [format "%-16s %d" macros $macros]
puts $stream [format "%-16s %d" lvt $flavor(L)]
puts $stream [format "%-16s %d" rvt $flavor(R)]
puts $stream [format "%-16s %d" slvt $flavor(SL)]
puts $stream [format "%-16s %.1f%%" slvt_share [expr {100.0 * $slvt_share}]]
close $stream
log [exec cat $out_dir/reports/synth_cells.rpt]
if {$slvt_share > $slvt_share_max} {
  log -warning "SLVT share [format %.1f [expr {100.0 * $slvt_share}]]% is over the specification's limit"
}
log "stage-figures $level synth: cells $cells, flops $flops, macros $macros, slvt $flavor(SL), synth.v sum [string range [lindex [exec md5sum $out_dir/synth.v] 0] 0 7]"
