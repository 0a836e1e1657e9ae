# Synthesis

yosys -import
source flow/settings.tcl
file mkdir $build_dir/reports

# Read cell and macro views as black boxes
set mapping_libs {}
foreach vt $synth_vt_order {
  foreach file [cell_libraries SS] {
    if {[string match "*_${vt}_SS_*" $file]} { lappend mapping_libs $file }
  }
}
foreach file $mapping_libs { read_liberty -lib -overwrite $file }
foreach master $synth_blackboxes($level) {
  if {$master eq "lzm_engine"} {
    read_liberty -lib $build_root/lzm_engine/lzm_engine_SS.lib
  } else {
    read_liberty -lib $lib_dir/$master.lib
  }
}

# Elaborate the RTL, macros and the hardened engine left as black boxes
set slang_args [list -D SYNTHESIS --top $level --ignore-assertions]
foreach master $synth_blackboxes($level) { lappend slang_args --blackboxed-module $master }
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Drop the engine's parameter, left at its default, which its abstract does not carry
if {"lzm_engine" in $synth_blackboxes($level)} { setparam -unset BANKS t:lzm_engine }
hierarchy -check -top $level

# Map to generic gates, with parallel-prefix carry logic for the counters and adders
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops to the first flavour
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
set flop_lib [lsearch -inline $mapping_libs "*SEQ_[lindex $synth_vt_order 0]_SS*"]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay at the core period, with the flow's speed script that buffers and sizes
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load"
close $handle
set liberty_args {}
foreach file $mapping_libs { lappend liberty_args -liberty $file }
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
