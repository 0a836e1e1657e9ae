# Timing with the hand-off constraints alone

source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# Pick the netlist, parasitics and constraints of the mode and corner
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/final.v"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build_dir/final_$corner.spef"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$build_dir/final_${mode}_$corner.sdc"}]
foreach file [list $netlist $parasitics $constraints] {
  if {![file readable $file]} { error "handoff_timing: no file $file" }
}
puts "$level $mode at $corner: $netlist, $parasitics, $constraints"

# Read the corner's libraries, with the engine by its timing view at the top
suppress_msg 1212
foreach file [concat [cell_libraries $corner] [macro_libraries $corner]] { read_liberty $file }
read_verilog $netlist
link_design $level

# Read the constraints, then the parasitics, which also time the loads that the constraints set
read_sdc $constraints
read_spef $parasitics
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  error "handoff_timing: $constraints loads the port budget procedures"
}

# Report the worst and total negative slack of each side, and the worst of the port paths. Each
# search's path ends are read before the next search, which frees them.
foreach {check side} {setup max hold min} {
  set ports {}
  foreach {name option objects} [list from_inputs -from [all_inputs -no_clocks] to_outputs -to [all_outputs]] {
    set worst ""
    foreach end [find_timing_paths $option $objects -path_delay $side -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { set worst none } else { set worst [format %.3f $worst] }
    lappend ports "$name $worst"
  }
  puts [format "SLACK %s %s %s WNS %.3f TNS %.3f ps, %s" $mode $corner $check \
    [worst_slack -$side] [total_negative_slack -$side] [join $ports ", "]]
}
