# Top global routing

source flow/common.tcl

# Stage settings
set route_layer_adjustment 0.25
set route_setup_margin 20
set route_max_utilization 70
set route_repair_rounds 2
set route_setup_floor -45

load_stage cts {SS FF}
source flow/rules.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# Worst and total slack of each check at each corner
proc report_slack {label} {
  foreach {corner side} {SS max FF max SS min FF min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts [format "%-10s %-6s %-3s WNS %9.1f ps  TNS %11.1f ps" $label $check $corner $worst $total]
  }
}

# The nets from the clock pin to the engines are routed in a pass of their own on the clock
# layers (flow/clock_guides_top.tcl). Here they are routed without their rule, since the
# incremental router lost count of edge usage on these rule nets after a repair round (GRT-0229);
# the rule is set again before the database is saved.
set trunk [clock_trunk_nets]
foreach net $trunk { $net setNonDefaultRule NULL }

# Route the trunk nets first, alone on the clock layers, as flow/clock_guides_top.tcl routes them
# for the detailed router. The global router holds to its clock layers only the nets that clock no
# register, and the engines' timing view makes their clock pin a register clock, so in a pass with
# every net it put clock_spine_branch_west_net on M2 to M5 for half its length: 333 ps of slew at
# clock_engine_0, engine 0's clock 100 ps late and the stream skid registers' launch 90 ps late,
# and repair on those routes left setup at -184.2 ps at SS (run record Top rebuild on derated
# views). The pass with every net then runs with the trunk's rule set: without it the router routed
# the trunk again and put three of its nets back on M2 to M5 for 32 to 102 um, with it the trunk
# kept its routes (trial runs of this stage on the rebuild's clock tree). The rule comes off again
# for the repair rounds. Their incremental route moved four trunk nets off the clock layers again
# (21 to 50 um below M6 after the first round), so each round ends with both passes again.
set block [ord::get_db_block]
set trunk_names [lmap net $trunk {$net getName}]
lassign $clock_layers($level) clock_bottom clock_top
lassign $signal_layers($level) bottom_layer top_layer

# Check that no trunk net runs more than 5 um below the clock layers on the global routes; the via
# stacks to the buffer pins and the jogs beside them may
proc check_trunk_layers {label} {
  global trunk_names clock_layers level build_dir
  set order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set floor [lsearch $order [lindex $clock_layers($level) 0]]
  set file $build_dir/reports/trunk_$label.segs
  grt::write_segments $file
  set channel [open $file]
  set net ""
  set low {}
  set seen {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)$} $line -> name] && $name ni {( )}} {
      set net $name
    } elseif {$net in $trunk_names && [regexp {^(\d+) (\d+) (\S+) (\d+) (\d+) (\S+)$} $line -> x0 y0 l0 x1 y1 l1]} {
      if {$net ni $seen} { lappend seen $net }
      if {$l0 eq $l1 && ($x0 != $x1 || $y0 != $y1) && [lsearch $order $l0] < $floor} {
        dict incr low $net [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
    }
  }
  close $channel
  if {[llength $seen] != [llength $trunk_names]} {
    error "trunk nets without global routes ($label): [llength $seen] of [llength $trunk_names]"
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set long {}
  dict for {net length} $low {
    if {$length > 5 * $units} { lappend long $net [format %.1f [expr {double($length) / $units}]] }
  }
  if {[llength $long] > 0} {
    error "trunk wires below [lindex $clock_layers($level) 0] on the global routes ($label), um: $long"
  }
  puts "Trunk nets on [join $clock_layers($level) { and }] on the global routes ($label): [llength $seen]"
}
proc route_globally {label args} {
  global block trunk trunk_names clock_bottom clock_top bottom_layer top_layer route_layer_adjustment
  set aside {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $trunk_names} continue
    $net setSpecial
    lappend aside $net
  }
  set_routing_layers -signal $clock_bottom-$clock_top -clock $clock_bottom-$clock_top
  global_route
  foreach net $aside { $net clearSpecial }
  puts "Routed [llength $trunk_names] trunk nets alone on $clock_bottom and $clock_top ($label)"
  set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom-$clock_top
  set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
  apply_clock_rules
  global_route {*}$args
  foreach net $trunk { $net setNonDefaultRule NULL }
  check_trunk_layers $label
}

# Route globally
route_globally global -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack global

# Repair on the global routes
# Routed wires run longer than the placement estimate: a statistics wire across the strip had
# 1.4 ns of wire delay behind the drivers that placement had sized. Slews and setup are repaired
# again on the routed parasitics, and the router takes up the moved and new cells.
# Hold is not repaired here. Inside the incremental block the resizer routes again after every
# hold buffer, and with hold at -150 ps at FF on the global routes (scan inputs of the token skid
# registers) one round had not ended after 25 minutes. Hold is repaired on the routed database,
# where extracted parasitics need no such update.
# The trunk's cells stay where the tree stage put them, clear of the M5 straps (flow/trunk_place.tcl):
# the legalization of a round's new and resized cells may move any placed cell, and the trunk stage
# blocks M5 outside the trunk's cells, so a trunk cell under a strap pair takes its via stack into
# the 72 nm gap between the straps, where M5's spacing to a 0.12 um strap is 72 nm. They are locked
# while the round is legalized, and any trunk cell that then stands on a strap is moved off it.
source flow/trunk_place.tcl
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $route_setup_margin -max_utilization $route_max_utilization
  set locked [lmap inst [trunk_cells] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "Trunk cells held in round $round: [llength $locked]; moved off the M5 straps: [clear_trunk_cells_of_straps [trunk_cells] M5 1]"
  global_connect
  global_route -end_incremental
  # The incremental route takes the trunk nets that the round moves off the clock layers again, so
  # every net is routed again as above
  route_globally round$round -congestion_report_file $reports/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_slack "round $round"
}

# Time on the repaired global routes
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1
report_checks -path_delay max -scenes SS -format end -group_path_count 20
report_checks -path_delay min -scenes FF -format end -group_path_count 20
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

apply_clock_rules
save_stage global_route
write_guides $build_dir/signal.guide

# Stop before detailed routing unless setup is nearly met
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
if {$setup_worst < $route_setup_floor} {
  error [format "Global route setup slack too low for detailed routing: %.1f ps at SS" $setup_worst]
}
