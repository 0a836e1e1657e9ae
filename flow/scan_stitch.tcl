# Scan chain stitching

set block [ord::get_db_block]
set database_units [[ord::get_db_tech] getDbUnitsPerMicron]

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "[[$iterm getInst] getName] has no clock port"
}

proc bterm_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Order a strip's flops east along its lower half and back west along its upper half, so that
# both chain ends lie at the west side, where the scan pins are
proc chain_order {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set east [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set west [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  return [concat $east $west]
}

# Cut flops into strips of equal count from south to north, one chain a strip
proc stitch_chains {flops chains} {
  set flops [lsort -real -index 2 $flops]
  set count [llength $flops]
  set index 0
  foreach chain $chains {
    set first [expr {$index * $count / [llength $chains]}]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set previous [bterm_net scan_in\[$chain\]]
    foreach flop [chain_order [lrange $flops $first $last]] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_scan_out $chain $previous
    puts "Chain $chain: [expr {$last - $first + 1}] flops"
    incr index
  }
}

# Drive scan_out from the chain's last flop, through the buffer that ties the port low in the RTL
proc drive_scan_out {chain net} {
  set block [ord::get_db_block]
  set port_net [bterm_net scan_out\[$chain\]]
  set driver [$port_net getFirstOutput]
  set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {[string match BUF* $driver_master]} {
    set source [[[$driver getInst] findITerm A] getNet]
    set source_master [[[[$source getFirstOutput] getInst] getMaster] getName]
    if {![string match TIE* $source_master]} { error "scan_out\[$chain\] is driven by logic" }
    [[$driver getInst] findITerm A] connect $net
    return
  }
  if {![string match TIE* $driver_master] && $driver_master ne ""} { error "scan_out\[$chain\] is driven by logic" }
  if {$driver ne "NULL"} { $driver disconnect }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Centre of an instance's pin, in microns
proc iterm_centre {iterm} {
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}]]
}

proc bterm_centre {name} {
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}]]
}

# Take from the pool the flops nearest to points spaced at most a hop apart on the line between
# two ends, so that no scan link is longer than about a hop
proc take_waypoint_flops {pool_name from to hop} {
  upvar $pool_name pool
  lassign $from x0 y0
  lassign $to x1 y1
  set points [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $hop)}]
  set taken {}
  for {set point 1} {$point <= $points} {incr point} {
    set fraction [expr {double($point) / ($points + 1)}]
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    set best -1
    set best_distance 0
    set index 0
    foreach flop $pool {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} { error "no flop left for a scan waypoint at ($x, $y)" }
    lappend taken [lindex $pool $best]
    set pool [lreplace $pool $best $best]
  }
  return $taken
}

# Take out the buffers in a row that start at a net, such as timing-driven placement adds on a
# long link, and join the nets of the row into the one that holds a port
proc unbuffer {net} {
  set nets [list $net]
  set buffers {}
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
    lappend nets $net
  }
  set keeper ""
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} { set keeper $net }
  }
  if {$keeper eq ""} { error "no port on the nets from [[lindex $nets 0] getName]" }
  foreach buffer $buffers { odb::dbInst_destroy $buffer }
  foreach net $nets {
    if {$net eq $keeper} continue
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $keeper
    }
    odb::dbNet_destroy $net
  }
  return $keeper
}

# Run the top's chains through the engines: each chain of an engine runs from its scan_in pin at
# the west edge east to the engine and back west to its scan_out pin through top flops spaced at
# most a hop apart, so that the engines far from the west edge need no link across the strip in
# one cycle. The flops left in the pool go on the top's own chains.
proc stitch_engine_chains {pool_name hop} {
  upvar $pool_name pool
  set block [ord::get_db_block]
  for {set chain 0} {$chain < 16} {incr chain} {
    set engine [$block findInst u_engine[expr {$chain / 4}]]
    if {$engine eq "NULL"} { error "no u_engine[expr {$chain / 4}] for chain $chain" }
    set engine_in [$engine findITerm "scan_in\[[expr {$chain % 4}]\]"]
    set engine_out [$engine findITerm "scan_out\[[expr {$chain % 4}]\]"]
    set in_net [bterm_net scan_in\[$chain\]]
    set out_net [bterm_net scan_out\[$chain\]]
    # Timing-driven placement may have buffered the long links: take those buffers out
    unbuffer $in_net
    unbuffer [$engine_out getNet]
    if {[$engine_in getNet] ne $in_net || [$engine_out getNet] ne $out_net} {
      error "chain $chain: the engine's scan pins are not on scan_in\[$chain\] and scan_out\[$chain\]"
    }
    # East from the scan_in pin to the engine
    set inbound [take_waypoint_flops pool [bterm_centre scan_in\[$chain\]] [iterm_centre $engine_in] $hop]
    set previous $in_net
    foreach flop $inbound {
      [[lindex $flop 0] findITerm SI] connect $previous
      set previous [[[lindex $flop 0] findITerm QN] getNet]
    }
    $engine_in disconnect
    $engine_in connect $previous
    # West from the engine to the scan_out pin
    set outbound [take_waypoint_flops pool [iterm_centre $engine_out] [bterm_centre scan_out\[$chain\]] $hop]
    if {[llength $outbound] > 0} {
      set link [odb::dbNet_create $block scan_link_engine_out_$chain]
      $engine_out disconnect
      $engine_out connect $link
      set previous $link
      foreach flop $outbound {
        [[lindex $flop 0] findITerm SI] connect $previous
        set previous [[[lindex $flop 0] findITerm QN] getNet]
      }
      # The port's net keeps its name, so a buffer beside the last flop drives it
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[[lindex $outbound end 0] getLocation]
      $buffer setPlacementStatus PLACED
    }
    puts "Chain $chain: [llength $inbound] flops to [$engine getName], [llength $outbound] back"
  }
}

# Group scan flops by clock port with their placed centres
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $database_units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $database_units}]
  dict lappend groups [clock_port [$inst findITerm CLK]] [list $inst $x $y]
}
dict for {port flops} $groups { puts "Clock port $port: [llength $flops] scan flops" }

# Stitch the chains of this level
if {$level eq "lzm_engine"} {
  if {[dict keys $groups] ne "clk"} { error "engine scan flops are clocked from [dict keys $groups]" }
  stitch_chains [dict get $groups clk] {0 1 2 3}
} else {
  set core_flops [dict get $groups clk]
  stitch_engine_chains core_flops $scan_hop
  stitch_chains $core_flops {16 17 18}
  stitch_chains [dict get $groups s_axil_aclk] {19}
}
