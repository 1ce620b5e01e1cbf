yosys -import
source [file join [file dirname [info script]] .. lib platform.tcl]

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set period $::env(CLOCK_PERIOD_PS)

# LIBRARIES
foreach lib [concat $liberty_files $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach assignment $::env(SYNTH_PARAMS) {
  lappend slang_args -G $assignment
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -flatten -top $design -run :fine
synth -top $design -run fine: -noabc
chformal -remove
delete t:\$print

# Flops take the name of the register they drive, so equivalence can match them by name
yosys rename -wire
opt -purge

# MAPPING
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set constraints [file join $results abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $port_buffer 0]"
puts $handle "set_load 3.898"
close $handle
abc -script [file join $::env(FLOW_HOME) scripts abc_area.script] \
  {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period

splitnets
opt_clean -purge

# Black boxes are hard blocks downstream, whose netlist reader takes no parameters
foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# CHECKS AND REPORTS
tee -o [file join $results synth_check.txt] check
check -assert -mapped
tee -q -o [file join $results synth_stat_full.txt] stat {*}$liberty_args

proc count {args} {
  set text [tee -q -s result.string select -count {*}$args]
  return [lindex $text 0]
}
set total [count t:*]
set buffers [count t:BUF* t:HB*]
set ties [count t:TIE*]
set flops [count t:DFF*]
set gates [count t:ICG*]
set macros [count t:fakeram_*]
set slvt [count t:*_ASAP7_75t_SL]
set handle [open [file join $results synth_stat.txt] w]
puts $handle [format "%-34s %s" design $design]
puts $handle [format "%-34s %s" parameters $::env(SYNTH_PARAMS)]
puts $handle [format "%-34s %d" cells $total]
puts $handle [format "%-34s %d" "cells without buffers and ties" [expr {$total - $buffers - $ties}]]
puts $handle [format "%-34s %d" buffers $buffers]
puts $handle [format "%-34s %d" ties $ties]
puts $handle [format "%-34s %d" flops $flops]
puts $handle [format "%-34s %d" "clock gates" $gates]
puts $handle [format "%-34s %d" macros $macros]
puts $handle [format "%-34s %d (%.1f%%)" "SLVT cells" $slvt [expr {100.0 * $slvt / max($total, 1)}]]
close $handle

if {$slvt > $slvt_limit * $total} {
  error "SLVT cells are [expr {100.0 * $slvt / $total}]% of all cells, above [expr {100 * $slvt_limit}]%"
}

write_verilog -noattr -noexpr -nohex -nodec [file join $results 1_synth.v.tmp]
file rename -force [file join $results 1_synth.v.tmp] [file join $results 1_synth.v]
