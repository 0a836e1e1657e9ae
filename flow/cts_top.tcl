# Top clock tree

source flow/common.tcl

# Stage settings
set clock_buffer BUFx12_ASAP7_75t_L
set port_buffer BUFx16f_ASAP7_75t_L
set engine_buffer BUFx24_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set clock_wire_layer M5
set trunk_drop 3.0
set leaf_reach 40
set balance_tolerance 10
set max_delay_stages 60
set cts_setup_margin 5
set cts_hold_margin 10
set cts_max_utilization 70
set cts_hold_buffer_percent 40
set staging_clock_pins {rclk wclk}

load_stage detail {SS FF}
source flow/rules.tcl
source flow/clock_balance.tcl
set block [ord::get_db_block]

# Worst and total slack of each check at each corner
proc report_slack {label} {
  foreach {corner side} {SS max FF max SS min FF min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts [format "%-10s %-6s %-3s WNS %9.1f ps  TNS %11.1f ps" $label $check $corner $worst $total]
  }
}

proc report_tree {label} {
  puts "Clock tree $label"
  report_clock_skew -setup -scenes SS -digits 1
  report_clock_skew -hold -scenes FF -digits 1
  report_clock_skew -setup -scenes SS -include_internal_latency -digits 1
  report_clock_latency -scenes SS -digits 1
  report_clock_latency -scenes FF -digits 1
  report_slack $label
}

set engine_insertion [engine_insertion]

# Estimate clock wires on M5
# The kit's clock wire value assumes a lower layer and about 2.7 times the resistance of M5.
set_wire_rc -clock -layer $clock_wire_layer

# Take the engines and the staging register files off the clock net
# The tree builder would put the register files on a macro tree of their own and balance the engines
# by their view's insertion, so the register files are hung on the register tree once it is built,
# and the engines get a trunk of their own.
set engine_clock_iterms {}
set staging_clock_iterms {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "lzm_engine"} {
    lappend engine_clock_iterms [$inst findITerm clk]
  } else {
    foreach pin $staging_clock_pins { lappend staging_clock_iterms [$inst findITerm $pin] }
  }
}
foreach iterm [concat $engine_clock_iterms $staging_clock_iterms] { $iterm disconnect }
puts "Disconnected [llength $engine_clock_iterms] engine and [llength $staging_clock_iterms] register file clock pins"

# Buffer each clock at its pin
# The ports' driving cell would otherwise drive the wire to the tree's root, about 250 ps of slew.
# The cell is kept out of the tree builder's list, which leaves a net alone behind one of its own.
foreach port {clk s_axil_aclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [microns [$box xMin]] [expr {[microns [$box yMax]] + 1.0}]]
  if {[microns [$box xMin]] < 1.0} { set location [list [expr {[microns [$box xMax]] + 1.0}] [microns [$box yMin]]] }
  insert_buffer -buffer_cell $port_buffer -net $port -location $location -buffer_name ${port}_buffer -net_name ${port}_buffered
}
detailed_placement

set clock_net [buffered_net clk]
set axil_net [buffered_net s_axil_aclk]

# Build the register trees through the clock gates
# Sink clustering spread the branches over 380 ps and the latency to 980 ps once balanced,
# against 170 ps and 860 ps without it.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# Give the registers far from their leaf buffer a leaf buffer of their own, one for each tile,
# fed beside the leaf buffer so that they stay at the leaf level
# A leaf net that reaches from the south band over an engine to the north band routed 150 to 250 ps
# slower than its estimate, which the balancing below cannot see, and leaf nets of 100 to 200 um
# behind clock gates and in the AXI4-Lite tree gave register clock pins 70 to 78 ps of slew.
# Registers behind a clock gate get their buffer on the gate's own net.
set units [$tech getDbUnitsPerMicron]
set pending [list $clock_net $axil_net]
set split 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver [$net getFirstOutput]
  set far [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    if {[string match ICG* $master]} {
      lappend pending [[$inst findITerm GCLK] getNet]
      continue
    }
    if {![string match SDFH* $master] || $driver eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach * $units} continue
    dict lappend far "[expr {int($x / ($leaf_reach * $units))}] [expr {int($y / ($leaf_reach * $units))}]" $iterm
  }
  dict for {tile iterms} $far {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $iterms {instance_pin $iterm}] \
      -location [list [microns $x] [microns $y]] -buffer_name clock_leaf -net_name clock_leaf_net
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[[[[lindex $iterms 0] getNet] getFirstOutput] getInst] findITerm A]
      $input disconnect
      $input connect [[[$driver getInst] findITerm A] getNet]
    }
    incr split
  }
}
puts "Leaf buffers added beside their leaf for far registers: $split"

# Give each register file a clock buffer of its own beside its pins, fed from the net above the
# nearest leaf of the ungated tree, so that it lands at about the leaf level
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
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
    lappend leaves [list [$driver getInst] $x $y]
  }
}
puts "Leaf nets of the ungated tree: [llength $leaves]"

set staging_macros [lsort -unique [lmap iterm $staging_clock_iterms {$iterm getInst}]]
foreach inst $staging_macros {
  set iterms [lmap pin $staging_clock_pins {$inst findITerm $pin}]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  foreach iterm $iterms { $iterm connect $parent }
  insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $iterms {instance_pin $iterm}] \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name staging_clock -net_name staging_clock_net
  puts [format "%s from %s, beside %s %.1f um away" [$inst getName] [$parent getName] [$best getName] [microns $best_distance]]
}

# Build the engine trunk in the band under the engines
# One buffer midway between the middle engines, one midway between each pair and one under each
# clock pin give every pin the same wire and buffer count from the clock port.
set engine_pins {}
foreach iterm $engine_clock_iterms {
  $iterm connect $clock_net
  set box [$iterm getBBox]
  lappend engine_pins [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]]
}
set engine_pins [lsort -real -index 1 $engine_pins]
if {[llength $engine_pins] != 4} { error "expected four engine clock pins, found [llength $engine_pins]" }
set trunk_y [expr {[lindex $engine_pins 0 2] - $trunk_drop}]

# Drive some engine clock pins from a new buffer at x, on the trunk's row
proc drive_engines {cell indices x name} {
  global engine_pins trunk_y
  set pins [lmap index $indices {instance_pin [lindex $engine_pins $index 0]}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $trunk_y] -buffer_name $name -net_name ${name}_net
  return [[[[lindex $engine_pins [lindex $indices 0] 0] getNet] getFirstOutput] getInst]
}
proc pin_x {index} {
  global engine_pins
  return [lindex $engine_pins $index 1]
}

set trunk_root [drive_engines $clock_buffer {0 1 2 3} [expr {([pin_x 1] + [pin_x 2]) / 2}] clock_trunk]
foreach {side first second} {west 0 1 east 2 3} {
  drive_engines $clock_buffer [list $first $second] [expr {([pin_x $first] + [pin_x $second]) / 2}] clock_trunk_$side
  foreach index [list $first $second] {
    drive_engines $engine_buffer $index [pin_x $index] clock_engine_$index
  }
}
set engine_clock_pins [lmap pin $engine_pins {instance_pin [lindex $pin 0]}]

# Balance the branches of the core clock tree to the latest one, then single registers
# The tree builder balances the gated branches against the ungated ones by about 170 ps only.
set branches [clock_branches $clock_net]
puts "Branches of the core clock tree: [llength $branches]"
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap branch $branches {mean_arrival [lindex $branch 1]}]]
balance_branches $branches $target $balance_tolerance $max_delay_stages
balance_registers $branches $target $balance_tolerance $max_delay_stages

# Find the register tree's root beside the trunk
set register_root ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root} { set register_root $iterm }
}
if {$register_root eq ""} { error "no register tree root on [$clock_net getName]" }

# Delay whichever of the register tree and the engines is earlier, at its root
set clock_registers [register_clock_pins clk]
set stages 0
while 1 {
  estimate_parasitics -placement
  set register_latency [mean_arrival $clock_registers]
  set engine_latency [expr {[mean_arrival $engine_clock_pins] + $engine_insertion}]
  puts [format "Registers at %.1f ps, engines at %.1f ps with their insertion, %d delay stages" \
    $register_latency $engine_latency $stages]
  if {$stages == 0} { set early_root [expr {$register_latency < $engine_latency ? $register_root : [$trunk_root findITerm A]}] }
  set gap [expr {$early_root eq $register_root ? $engine_latency - $register_latency : $register_latency - $engine_latency}]
  if {$gap <= $balance_tolerance} break
  if {[incr stages] > $max_delay_stages} { error "clock balance needs more than $max_delay_stages delay stages" }
  delay_pins [list $early_root]
}

# Delay the AXI4-Lite tree to the core clock's registers
set axil_loads [lmap iterm [$axil_net getITerms] {if {[$iterm isInputSignal]} { set iterm } else continue}]
if {[llength $axil_loads] != 1} { error "the AXI4-Lite clock buffer drives [llength $axil_loads] cells, not one tree root" }
set axil_registers [register_clock_pins axil_clk]
set stages 0
while 1 {
  estimate_parasitics -placement
  set axil_latency [mean_arrival $axil_registers]
  puts [format "AXI4-Lite registers at %.1f ps, core registers at %.1f ps, %d delay stages" \
    $axil_latency $register_latency $stages]
  if {$register_latency - $axil_latency <= $balance_tolerance} break
  if {[incr stages] > $max_delay_stages} { error "AXI4-Lite balance needs more than $max_delay_stages delay stages" }
  delay_pins $axil_loads
}

# Legalize the trunk and delay buffers and connect their supplies
detailed_placement
global_connect

# Take AXI4-Lite delay stages out again while legalizing has left its registers late
while 1 {
  estimate_parasitics -placement
  set register_latency [mean_arrival $clock_registers]
  set axil_latency [mean_arrival $axil_registers]
  set last [[[[lindex $axil_loads 0] getNet] getFirstOutput] getInst]
  if {$axil_latency - $register_latency <= $balance_tolerance || ![string match clock_delay* [$last getName]]} break
  # An empty list would take every buffer out, the clock trees too.
  set cell [get_cells [$last getName]]
  if {[llength $cell] != 1} break
  remove_buffers $cell
  if {[[[[lindex $axil_loads 0] getNet] getFirstOutput] getInst] eq $last} break
}
puts [format "Balance after legalizing: registers %.1f ps, engines %.1f ps, AXI4-Lite registers %.1f ps" \
  $register_latency [expr {[mean_arrival $engine_clock_pins] + $engine_insertion}] $axil_latency]

# Keep the repair off the clock buffers
# Setup repair otherwise swaps clock buffers to a faster flavour on the paths that it works on,
# which moves single branches by up to 120 ps. The clock gates stay free, because hold repair
# stops on a net whose only loads it may not touch (RSZ-3009).
set clock_cells 0
foreach inst [clock_tree_buffers] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
puts "Clock buffers kept from repair: $clock_cells"

# Mark the new clock nets and give the trunk the clock rule
source flow/rules.tcl

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "before repair"

# Repair setup at SS, then hold at FF with margin
# Hold repair needs about two buffers a register, mostly on the scan links between branches of an
# 880 ps tree with 5% derates, which is over the default cap of 20% of the instances.
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_utilization \
  -max_buffer_percent $cts_hold_buffer_percent

# Legalize the repair and connect the supplies of new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree "after repair"
report_checks -path_delay max -scenes SS -format end -group_path_count 10
report_checks -path_delay min -scenes FF -format end -group_path_count 10
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout cap slew} -digits 1

save_stage cts
