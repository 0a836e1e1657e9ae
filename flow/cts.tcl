# Clock tree

source flow/common.tcl

# Stage settings
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set cts_setup_margin 5
set cts_hold_margin 5
set cts_max_utilization 70
set macro_clock_pins {rclk wclk}

load_stage detail {SS FF}
source flow/rules.tcl

# Worst and total slack of each check at each corner
proc report_slack {label} {
  foreach {corner side} {SS max FF max SS min FF min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts [format "%-10s %-6s %-3s WNS %9.1f ps  TNS %11.1f ps" $label $check $corner $worst $total]
  }
}

# Estimate clock wires on M5
# The kit's clock wire value assumes a lower layer and about 2.7 times the resistance of M5.
set_wire_rc -clock -layer $clock_wire_layer

# Take the register files off the clock net
# The tree builder would put them on a macro tree of their own, clocked well apart from the
# registers that feed and read them, so they are hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_iterms $iterm
    $iterm disconnect
  }
}
puts "Disconnected [llength $macro_clock_iterms] register file clock pins"

# Build the tree through the clock gates
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# Connect each register file to the nearest free leaf of the ungated tree
set leaves {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} continue
  set clocks_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { set clocks_register 1 }
    if {[string match BUF* $master]} { lappend pending [[$inst findITerm Y] getNet] }
  }
  set driver [$net getFirstOutput]
  if {$clocks_register && $driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
}
puts "Leaf nets of the ungated tree: [llength $leaves]"

foreach iterm $macro_clock_iterms {
  set inst [$iterm getInst]
  if {[info exists leaf_of($inst)]} {
    $iterm connect $leaf_of($inst)
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net x y
    if {[info exists taken($net)]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set taken($best) 1
  set leaf_of($inst) $best
  $iterm connect $best
  puts [format "%s on %s, %.1f um away" [$inst getName] [$best getName] [microns $best_distance]]
}

# Mark the new clock nets and give the upper levels the clock rule
source flow/rules.tcl

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Clock tree before repair"
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1
report_slack built

# Repair setup at SS, then hold at FF with margin
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_utilization

# Legalize the repair and connect the supplies of new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "Clock tree after repair"
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1
report_slack repaired
report_checks -path_delay max -scenes SS -format end -group_path_count 10
report_checks -path_delay min -scenes FF -format end -group_path_count 10

save_stage cts
