yosys -import

source flow/common/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

set build_dir build/$design
file mkdir $build_dir/reports

# cell and macro views
set libs [corner_libraries ss]
foreach lib $libs {
  read_liberty -lib $lib
}

# elaboration
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# black-box parameters
# slang leaves the default parameters on black-box instances, which the netlist reader of
# OpenROAD rejects. They are removed, since a black box is never overridden.
foreach module $black_boxes {
  set instances [tee -q -s result.string select -list t:$module]
  if {[llength $instances] == 0} {
    continue
  }
  set cell_dump [tee -q -s result.string dump [lindex $instances 0]]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cell_dump] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
# every module keeps its hierarchy, so that equal registers of different units are not merged.
synth -top $design -noabc
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# clock gates
# every group of at least eight registers that share an enable gets an ICG in place of its
# hold multiplexers. SE is tied low here and joined to scan_en when the scan flops go in.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_R n:u_icg %d

# flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline -glob $libs *SEQ_LVT*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic mapping
# LVT only, and timing repair moves cells to SLVT where a path needs it.
setundef -zero
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel

set abc_libs {}
foreach lib $libs {
  if {[string match *_LVT_* $lib] && ![string match *SEQ* $lib]} {
    lappend abc_libs -liberty $lib
  }
}
abc {*}$abc_libs {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell A Y
check -assert -mapped

# reports
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
tee -o $build_dir/reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
