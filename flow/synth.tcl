# Synthesis of one hardened level (yosys -c)
yosys -import

set root $::env(FLOW_ROOT)
set rtl $::env(FLOW_RTL)
set out $::env(FLOW_OUT)
set lanes $::env(LANES)
source $root/flow/platform.tcl
source $root/flow/$::env(LEVEL).tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}

# cells, macros and the clock gate as black boxes
foreach lib $corner_libs(ss) {
  read_liberty -lib $lib
}
foreach master $macro_masters {
  read_liberty -lib [macro_lib $master]
}
read_liberty -lib [lindex $rvt_libs(ss) 0]

# RTL: the package first, then the common and level files in name order
set rtl_files [list $rtl/common/bgs_pkg.sv]
foreach file [lsort [glob $rtl/common/*.sv]] {
  if {[file tail $file] ne "bgs_pkg.sv"} {
    lappend rtl_files $file
  }
}
foreach file [lsort [glob $rtl/$rtl_folder/*.sv]] {
  lappend rtl_files $file
}
read_slang --threads 8 -D SYNTHESIS -D BGS_LANES=$lanes --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Registers that the settings keep apart, such as copies that each drive
# one part of a wide select, which synthesis would merge as equal
if {[info exists kept_registers]} {
  yosys proc
  foreach pattern $kept_registers {
    yosys setattr -set keep 1 w:$pattern %ci1 c:* %i
  }
}

# generic synthesis, flattened within the level
synth -top $design -flatten -run :fine {*}$synth_options
synth -top $design -run fine:check -noabc {*}$synth_options
opt -purge

# Name every flop after the register bit it holds, so that equivalence
# checks match registers by name.
splitnets
yosys rename -wire t:*DFF*

# flops without DFFHQx4, which has no scan twin
set ss_seq $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $ss_seq {*}$dont_use_args
opt

# logic mapping against the slow corner of every flavour in use
set abc_constraints $out/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load $abc_load_ff"
close $channel

set liberty_args {}
foreach lib $corner_libs(ss) {
  if {[lsearch -exact $synth_vt_tags [lindex [regexp -inline {_(S?L)VT_} $lib] 1]] >= 0} {
    lappend liberty_args -liberty $lib
  }
}
abc -D $abc_delay_ps -constr $abc_constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y

# reports
set stat_args {}
foreach lib $corner_libs(ss) {
  lappend stat_args -liberty $lib
}
foreach master $macro_masters {
  lappend stat_args -liberty [macro_lib $master]
}
lappend stat_args -liberty [lindex $rvt_libs(ss) 0]
tee -q -o $out/1_synth_stat.txt stat {*}$stat_args
tee -q -o $out/1_synth_check.txt check -mapped
check -assert

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# cell count, area and SLVT share, from the statistics above
set cells 0
set slvt 0
set channel [open $out/1_synth_stat.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\S+))$} $line -> count cell tag]} {
    incr cells $count
    if {$tag eq "SL"} {
      incr slvt $count
    }
  }
  regexp {Chip area for module .*: ([0-9.]+)} $line -> area
}
close $channel
set report [open $out/1_synth.rpt w]
puts $report [format "cells        %d (macros aside)" $cells]
puts $report [format "area         %.1f um2 (macros included)" $area]
puts $report [format "SLVT share   %.2f %% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
close $report
