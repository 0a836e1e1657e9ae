# Timing ECO on the routed database
#
# Repairs the last setup and hold misses on extracted parasitics, places the new and resized
# cells with every other cell locked, and routes only the nets whose pins changed. The hold
# margin leaves room for flat timing, which reads hold inside a block a few ps worse than the
# block alone.

source flow/common.tcl

# Stage settings
set eco_setup_margin 5
set eco_hold_margin 8
set eco_max_utilization 70
set eco_slew_margin 5
set clock_split_slew 60
set clock_split_distance 12000
set clock_split_buffer BUFx12_ASAP7_75t_L
set signal_slew_limit 320
set signal_split_buffer BUFx4f_ASAP7_75t_L
set route_threads 8
set neighbour_max_pins 6
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

load_stage route {SS FF}
source flow/rules.tcl
set block [ord::get_db_block]

# Take off the pin access of the route stage, which held the trunk nets as special nets while it
# routed, so that the incremental global router reads no access point of theirs
source flow/trunk_guides.tcl
source flow/trunk_route.tcl
clear_pin_access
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

# Read the routed parasitics at both corners
# The kit has one set of extraction rules, so one SPEF serves both corners, as in the final step.
# The SPEF comes from a session of its own (flow/extract.tcl), since extraction drops the router's
# patches from the database it runs on: the detailed router then found over a million markers.
foreach corner {SS FF} { read_spef -corner $corner $build_dir/route.spef }

# Read the constraints for the built tree once the parasitics are in
# Their port delays count from the register whose clock arrives nearest the mean when they are
# read. Read before the parasitics, as here until release 1.0, that register was chosen on
# unannotated wires, which a session that reads the parasitics first does not choose.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack before

# Record every cell's master and location, to find what the repair adds, resizes or moves
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental
set extra_dirty {}

# Take out buffers left driving nothing, and route their input nets again. The tree builder's
# dummy loads (clkload*) drive nothing on purpose and stay. In the engine an idle buffer on a clock
# net stays too: taking out the delay buffer above a lifted clock gate routed that net to the gates
# again after hold repair, and on the closure build its new route read 58.9 ps of slew at the e3
# gate (47.7 before), which took 4.8 ps of hold from the e3 registers at FF.
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    set input [[$inst findITerm A] getNet]
    if {$level eq "lzm_engine" && $input ne "NULL" && [$input getSigType] eq "CLOCK"} continue
    puts "Idle buffer removed: [$inst getName]"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    if {$input ne "NULL"} { lappend extra_dirty [$input getName] }
    set idle 1
  }
}

# Move the pins of a net onto a new buffer at their centre, driven from the net; the buffer is
# named name and its output net name_net
proc split_onto_buffer {net iterms master name sig_type} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  regsub {_(\d+)$} $name {_net_\1} net_name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set split_net [odb::dbNet_create $block $net_name]
  $split_net setSigType $sig_type
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $split_net
  }
  $buffer setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Split the clock nets whose far register pins see too much slew: the registers more than
# clock_split_distance from the driver move to a buffer of their own at their centre. The router
# took such a leaf net on M2 to M4 over 40 um, and its far pins read 176 ps of slew at TT. A
# routed leaf reads 4 to 8% more slew at SS than at TT, so 60 ps here keeps sign-off's 60 ps at TT:
# at 70 ps the closure build left six pins at 62.1 ps. Clock gates stay on their feed, since a
# buffer there would make every register of their branches later.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![$iterm isClocked] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= $clock_split_slew} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_split_distance} { lappend far $iterm }
  }
  if {[llength $far] < 2} continue
  set buffer [split_onto_buffer $net $far $clock_split_buffer clock_split_$split CLOCK]
  puts [format "Split %s at %.1f ps: %d pins onto %s" [$net getName] $worst [llength $far] [$buffer getName]]
  incr split
}
puts "Clock nets split: $split"

# Balance the top's clock again on the extracted parasitics
# The tree stage balances on placement estimates of M5 wire, and the routed spine and risers on M6
# and M7 come out faster by a different amount at each branch: the closure build's routed top had
# its registers at 477.0 to 546.1 ps at SS, the token registers in the north band earliest, against
# 548.5 to 574.9 ps at the tree stage, and the flat skew of clk was 101.4 ps. Leaves more than
# 20 ps early to the engines' register mean get delay stages, and the repairs below then time the
# new clock. With 10 ps, 107 delay buffers left the detailed router 12 shorts on M2.
# The engine pins are left alone, since their nets are routed on the clock layers in a pass of
# their own.
if {$level eq "lzm_top"} {
  source flow/clock_balance.tcl
  source flow/clock_balance_top.tcl
  set delay_buffer BUFx2_ASAP7_75t_L
  set balance_tolerance 20
  set balance_stages 4
  set engine_insertion [engine_insertion]
  set engine_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzm_engine"} { lappend engine_pins [$inst findITerm clk] }
  }
  # The register files stay as the tree left them: their write data holds against their clock, and
  # a delay on it cost the closure build's ECO hold at FF (-12.2 ps at a staging register file).
  set branches {}
  foreach branch [clock_branches [[$block findBTerm clk] getNet]] {
    set macros [lmap pin [lindex $branch 1] {expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? 1 : 0}}]
    if {1 ni $macros} { lappend branches $branch }
  }

  # Free the tree's buffers for the insertion, which refuses a load on a cell kept from repair
  set kept [lmap inst [clock_tree_buffers] {if {[$inst isDoNotTouch]} { set inst } else continue}]
  foreach inst $kept { $inst setDoNotTouch 0 }
  set target [expr {[mean_arrival [lmap pin $engine_pins {instance_pin $pin}]] + $engine_insertion}]
  set delays 0
  for {set stage 1} {$stage <= $balance_stages} {incr stage} {
    set early 0
    foreach branch $branches {
      if {$target - [mean_arrival [lindex $branch 1]] > $balance_tolerance} {
        delay_pins [lindex $branch 0]
        incr early
      }
    }
    puts [format "Clock balance stage %d: %d early branches delayed against %.1f ps" $stage $early $target]
    if {$early == 0} break
    incr delays $early
    estimate_parasitics -placement
    foreach corner {SS FF} { read_spef -corner $corner $build_dir/route.spef }
  }
  # Connect the supplies of the delay stages before they are kept from repair, since the supply
  # connection skips a cell kept from repair: the closure build's 44 stages had none.
  global_connect
  foreach inst $kept { $inst setDoNotTouch 1 }
  foreach inst [$block getInsts] {
    if {[string match clock_delay* [$inst getName]] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1 }
  }
  set means [lmap branch $branches {mean_arrival [lindex $branch 1]}]
  puts [format "Clock balance: %d delay buffers, register branches %.1f to %.1f ps, engines %s ps" $delays \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [join [lmap pin $engine_pins {format %.1f [expr {[get_property [instance_pin $pin] arrival_max_rise] + $engine_insertion}]}] ", "]]
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
}
global_connect
estimate_parasitics -placement

foreach corner {SS FF} { read_spef -corner $corner $build_dir/route.spef }

# Split the signal nets whose loads read more than the slew limit less the margin on the routed
# parasitics, ahead of repair_design: the loads on the far side of the driver, across the longer
# side of the loads' box, move to a buffer at their centre. On the engine of the trunk routing
# build repair_design left net3723 as it was (a BUFx5 placement buffer with 24 loads over 36 by
# 55 um, about 200 um of wire, 82 um of it on M3), at 396 ps at SS at its far loads, and sign-off
# failed it at 0.40 ns against 0.32. After repair_design a net that it resized reads estimated
# parasitics: u_front.g_bank[4].u_arbiter.select1[6] read 314.5 ps on the routed ones, passed a
# split after the repair, and read 321.6 ps at sign-off (run record Trunk closure trials).
# The scan enable's buffer tree is left out: it is held constant in both modes, where sign-off
# reads no slew on it, and its nets read up to 351 ps here with its case lifted.
proc scan_enable_nets {} {
  set found [dict create]
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return $found
}
set held_nets [scan_enable_nets]
set signal_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getITerms]] < 3
      || [dict exists $held_nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set pin [get_pins [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= $signal_slew_limit * (1 - $eco_slew_margin / 100.0)} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set centre [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low [lmap iterm $loads {expr {[lindex [$iterm getAvgXY] $axis] < $centre ? $iterm : [continue]}}]
  set high [lmap iterm $loads {expr {[lindex [$iterm getAvgXY] $axis] >= $centre ? $iterm : [continue]}}]
  set values [expr {$axis == 1 ? $xs : $ys}]
  set far [expr {$centre - [tcl::mathfunc::min {*}$values] > [tcl::mathfunc::max {*}$values] - $centre ? $low : $high}]
  if {[llength $far] < 2} continue
  set buffer [split_onto_buffer $net $far $signal_split_buffer signal_split_$signal_splits SIGNAL]
  lappend extra_dirty [$net getName]
  puts [format "Split %s at %.1f ps: %d of %d loads onto %s" [$net getName] $worst [llength $far] [llength $loads] [$buffer getName]]
  incr signal_splits
}
puts "Signal nets split: $signal_splits"
# Estimate the new nets and read the routed parasitics again: repair_design stopped on EST-0104
# after edits made since the last reading, also with the reading repeated
estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $build_dir/route.spef }

# Repair slews on the extracted parasitics, with the scan enable's case lifted, since the repair
# skips a constant net: detailed routes ran longer than their global estimate
unset_case_analysis [get_ports scan_en]

repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
# A net that the repair resized reads estimated parasitics, which run short of its routed wire:
# u_front.g_bank[4].u_arbiter.select1[6], 314.5 ps on the routed parasitics, was resized on them and
# read 321.6 ps at sign-off (run record Trunk closure trials). Its routed parasitics are read again
# (the repair's new nets estimated first, as after the split) and the repair runs once more.
estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $build_dir/route.spef }
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin

set_case_analysis 0 [get_ports scan_en]

# The engine repairs hold first, since its buffers cost setup, then setup, and then hold again
# within the setup margin, since the setup repair's resizing takes some hold back. At the top,
# buffering for setup stops on RSZ-0074 (the global route rebuilt from the wires of
# u_token_out0.head_load reaches one of its two pins), so the top sizes and swaps Vt for setup,
# then repairs hold.
if {$level eq "lzm_top"} {
  repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
}

# Legalize only the new and resized cells: every other cell is locked, then placed again
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Every net on a new, resized or moved cell is routed again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation] && $inst ni $changed} {
    lappend changed $inst
    incr moved
  }
}

# Take in the cells that abut a changed one in its row, since a new neighbour can leave a routed
# pin without an access point, and the detailed router then stops on DRT-1231
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  dict lappend bins [list [$box yMin] [expr {[$box xMin] / 2000}]] $inst
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / 2000}]
  foreach offset {-1 0 1} {
    set key [list [$box yMin] [expr {$column + $offset}]]
    if {![dict exists $bins $key]} continue
    foreach other [dict get $bins $key] {
      set other_box [$other getBBox]
      if {[$other_box xMin] <= [$box xMax] + 54 && [$other_box xMax] >= [$box xMin] - 54 && $other ni $changed} {
        lappend neighbours $other
      }
    }
  }
}
# A cell that only changed its Vt keeps its footprint and pins, so its nets keep their guides. Of
# a neighbour only the small nets get new guides.
proc footprint {master} { regsub {_ASAP7_75t_(SL|L|R)$} $master {} }
# A neighbour's trunk clock net keeps its wire, which stays inside the net's own cells
set trunk_names [dict create]
foreach net [clock_trunk_nets] { dict set trunk_names [$net getName] 1 }
set dirty [dict create]
foreach inst [concat $changed $neighbours] {
  set name [$inst getName]
  if {$inst in $changed && [dict exists $before $name]
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
      && [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$inst ni $changed && [llength [$net getITerms]] + [llength [$net getBTerms]] > $neighbour_max_pins} continue
    if {$inst ni $changed && [dict exists $trunk_names [$net getName]]} continue
    dict set dirty [$net getName] $net
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts [format "ECO cells: %d new or resized, %d moved, %d removed, %d beside them; %d nets to route again" \
  [expr {[llength $changed] - $moved}] $moved $removed [llength $neighbours] [dict size $dirty]]
foreach name $extra_dirty {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set dirty $name $net }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Hold the trunk nets that kept their wires, so that the router keeps them where the route stage
# put them. A trunk net on a new or changed cell is routed again with the other nets on its cut
# guides, since a second detailed_route in one session found the other nets' pins outside their
# guides (DRT-0218). On the global route's guides two such nets of the engine left 4 segments off
# M5 and M6.
write_guides $build_dir/eco.guide
set trunk_nets [lmap net [clock_trunk_nets] {expr {[llength [terminal_boxes $net]] >= 2 ? $net : [continue]}}]
set stale_trunk [lmap net $trunk_nets {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
puts "Trunk nets routed again with the other nets: [llength $stale_trunk][expr {[llength $stale_trunk] ? " ([join [lmap net $stale_trunk {$net getName}] {, }])" : ""}]"
clip_trunk_guides $build_dir/eco.guide $build_dir/eco_clipped.guide $stale_trunk
set held [hold_trunk_nets [lmap net $trunk_nets {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]

# Take up every other signal wire too, and route all nets in detail on their guides. With the
# other nets keeping their wires, the detailed router did not move them: on the engine of 5b8ea76
# it stalled at 909 markers, and at 468 with only small nets of the neighbours routed again, in
# the crowded front end between the register files.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}

read_guides $build_dir/eco_clipped.guide

# Route in detail
# A pin left without an access point stops the router (DRT-1231): its net's wires are taken off too
# and the routing run again.
set_thread_count $route_threads
set attempt 1
while {[catch {tee -variable route_output [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1]} message]} {
  if {$attempt >= 4 || ![info exists route_output]
      || ![regexp {Pin (\S+) does not have access point} $route_output -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "DRT-1231 on $pin_name, which names no instance" }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "Routing attempt $attempt stopped at $pin_name: routing [$net getName] again"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr attempt
}

# Route again the nets of any marker that the router left
for {set pass 1} {$pass <= 3} {incr pass} {
  set handle [open $reports/eco_drc.rpt]
  set markers [read $handle]
  close $handle
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
  if {![dict size $nets]} break
  puts "Routing pass $pass: [dict size $nets] nets of the router's markers routed again"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
set_thread_count $threads
release_trunk_nets $held

# Fill again and connect the supplies of the fill
filler_placement $fill_cells
global_connect
save_stage eco

# Time on extracted parasitics of the changed database, once it is saved
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/eco.spef }
report_slack after
report_checks -path_delay max -scenes SS -format end -group_path_count 10
report_checks -path_delay min -scenes FF -format end -group_path_count 10
