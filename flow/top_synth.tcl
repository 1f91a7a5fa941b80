# Synthesis of the top with its partitions as black boxes (yosys -c)
yosys -import

set root $::env(FLOW_ROOT)
set rtl $::env(FLOW_RTL)
set out $::env(FLOW_OUT)
set lanes $::env(LANES)
source $root/flow/platform.tcl
source $root/flow/urchin_bgs.tcl

foreach lib $corner_libs(ss) {
  read_liberty -lib $lib
}
read_liberty -lib [lindex $rvt_libs(ss) 0]

# RTL: the package first, then the common and top files in name order.
# The partitions and macro models are parsed but not elaborated, so they
# give the ports alone.
set rtl_files [list $rtl/common/bgs_pkg.sv]
foreach file [lsort [glob $rtl/common/*.sv]] {
  if {[file tail $file] ne "bgs_pkg.sv"} {
    lappend rtl_files $file
  }
}
foreach folder {top tile unit models} {
  foreach file [lsort [glob $rtl/$folder/*.sv]] {
    lappend rtl_files $file
  }
}
set blackbox_args {}
foreach partition $partitions {
  lappend blackbox_args --blackboxed-module $partition
}
read_slang --threads 4 -D SYNTHESIS -D BGS_LANES=$lanes --top $design {*}$blackbox_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis, flattened within the top
synth -top $design -flatten -run :fine {*}$synth_options
synth -top $design -run fine:check -noabc {*}$synth_options
opt -purge

# flops named after their register bits
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# logic mapping at the slow corner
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
lappend stat_args -liberty [lindex $rvt_libs(ss) 0]
tee -q -o $out/1_synth_stat.txt stat {*}$stat_args
tee -q -o $out/1_synth_check.txt check -mapped
check -assert

# The tile's header localparam comes along as a parameter of each black
# box instance, which the OpenROAD reader refuses.
setparam -unset EDGE_W t:bgs_tile

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# own cells, flops and SLVT share; the partition instances counted apart
set cells 0
set slvt 0
set flops 0
set instances {}
set channel [open $out/1_synth_stat.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\S+))$} $line -> count cell tag]} {
    incr cells $count
    if {$tag eq "SL"} {
      incr slvt $count
    }
    if {[string match DFF* $cell]} {
      incr flops $count
    }
  }
  foreach partition $partitions {
    if {[regexp "^\\s+(\\d+)\\s+\\S*\\s*$partition\$" $line -> count]} {
      lappend instances $partition $count
    }
  }
  regexp {Chip area for module .*: ([0-9.]+)} $line -> area
}
close $channel
set report [open $out/1_synth.rpt w]
puts $report [format "own cells    %d (partitions aside)" $cells]
puts $report [format "own flops    %d" $flops]
puts $report [format "own area     %.1f um2" $area]
puts $report [format "SLVT share   %.2f %% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
puts $report "partitions   $instances"
close $report
