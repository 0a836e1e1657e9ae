# Trunk clock nets routed alone and held

suppress_message ODB 62

# Rectangles of the outline outside the given boxes, in bands between the boxes' y edges
proc outline_outside {boxes} {
  set outline [[ord::get_db_block] getDieArea]
  set edges [list [$outline yMin] [$outline yMax]]
  foreach box $boxes { lappend edges [lindex $box 1] [lindex $box 3] }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    if {$y0 < [$outline yMin] || $y1 > [$outline yMax]} continue
    set covered {}
    foreach box $boxes {
      lassign $box x0 by0 x1 by1
      if {$by0 <= $y0 && $by1 >= $y1} { lappend covered [list $x0 $x1] }
    }
    set x [$outline xMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x} { lappend rectangles [list $x $y0 $x0 $y1] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$outline xMax]} { lappend rectangles [list $x $y0 [$outline xMax] $y1] }
  }
  return $rectangles
}

# Block the layers between the first routing layer and the clock layers outside the trunk nets'
# cells and pins, so that the trunk leaves a cell only as a via stack over it
proc block_below_clock_layers {nets {pin_keep 36}} {
  global clock_layers level
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set bottom_level [[$tech findLayer [lindex $clock_layers($level) 0]] getRoutingLevel]
  set openings {}
  foreach net $nets {
    foreach terminal [terminal_boxes $net] { lappend openings [lrange $terminal 0 3] }
  }
  set openings [lsort -unique $openings]

  # Keep each layer's spacing between the blockages and the openings, since the router keeps it
  # from a blockage too: flush with the cell, a wire inside it broke spacing to the blockage
  set blockages {}
  for {set layer_level 2} {$layer_level < $bottom_level} {incr layer_level} {
    set layer [$tech findRoutingLayer $layer_level]
    set spacing [$layer getSpacing]
    set bloated [lmap box $openings {
      lassign $box x0 y0 x1 y1
      list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]
    }]
    set rectangles [outline_outside $bloated]

    # Draw a thin blockage on each edge of a cell where another open cell lies closer than a wire
    # and its spacing on both sides, so that no wire runs from one cell into the next or between
    # them: the rule allows a wire inside one connected cell, and in the first trials 49 of 63
    # such segments were M3 jogs across the row edge between two stacked clock cells
    set reach [expr {2 * $spacing + [$layer getWidth]}]
    foreach box $openings {
      lassign $box x0 y0 x1 y1
      set edges [list [list $x0 $y0 [expr {$x0 + 2}] $y1] [list [expr {$x1 - 2}] $y0 $x1 $y1] \
        [list $x0 $y0 $x1 [expr {$y0 + 2}]] [list $x0 [expr {$y1 - 2}] $x1 $y1]]
      foreach other $openings {
        if {$other eq $box} continue
        lassign $other ox0 oy0 ox1 oy1
        set ox0 [expr {$ox0 - $reach}]
        set oy0 [expr {$oy0 - $reach}]
        set ox1 [expr {$ox1 + $reach}]
        set oy1 [expr {$oy1 + $reach}]
        foreach edge $edges {
          lassign $edge ex0 ey0 ex1 ey1
          set cx0 [expr {max($ex0, $ox0)}]
          set cy0 [expr {max($ey0, $oy0)}]
          set cx1 [expr {min($ex1, $ox1)}]
          set cy1 [expr {min($ey1, $oy1)}]
          if {$cx1 > $cx0 && $cy1 > $cy0} { lappend rectangles [list $cx0 $cy0 $cx1 $cy1] }
        }
      }
    }
    # On M2, keep the trunk off the other pins of its own cells (see signal_pin_boxes)
    if {$layer_level == 2} { lappend rectangles {*}[signal_pin_boxes $nets $pin_keep] }
    foreach rectangle [lsort -unique $rectangles] {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$rectangle]
    }
  }
  puts "Trunk blockages: [llength $blockages] rectangles on [expr {$bottom_level - 2}] layers around [llength $openings] openings"
  return $blockages
}

# The M1 shapes of the pins of the trunk nets' cells that are on no trunk net (a clock gate's
# enable and test enable, a leaf buffer's output), each grown by keep. The trunk is routed first
# and alone, and the signal router must then reach these pins around the held trunk: on the clean
# build of the engine closure fixes, the trunk's M2 stub to the clock pin of the token FIFO's output
# gate began 18 nm from the end of u_token_fifo.out_load's M2 at the gate's enable, within the
# end-of-line spacing of M2 (31 nm), and the signal routing kept a short there. Blocked on M2 so,
# the trunk ends at least keep plus the M2 spacing from such a pin.
proc signal_pin_boxes {nets keep} {
  set trunk [dict create]
  foreach net $nets { dict set trunk [$net getName] 1 }
  set cells [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} { dict set cells [$inst getName] $inst }
    }
  }
  set boxes {}
  dict for {name inst} $cells {
    set cell_box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { error "trunk cell $name has orientation $orient" }
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M1"} continue
          set x0 [expr {$flip_x ? [$cell_box xMax] - [$shape xMax] : [$cell_box xMin] + [$shape xMin]}]
          set x1 [expr {$flip_x ? [$cell_box xMax] - [$shape xMin] : [$cell_box xMin] + [$shape xMax]}]
          set y0 [expr {$flip_y ? [$cell_box yMax] - [$shape yMax] : [$cell_box yMin] + [$shape yMin]}]
          set y1 [expr {$flip_y ? [$cell_box yMax] - [$shape yMin] : [$cell_box yMin] + [$shape yMax]}]
          lappend boxes [list [expr {$x0 - $keep}] [expr {$y0 - $keep}] [expr {$x1 + $keep}] [expr {$y1 + $keep}]]
        }
      }
    }
  }
  return $boxes
}

# Route the trunk nets in detail with every other signal net set aside as special, on their own
# guides, inside the blockages
proc route_trunk_alone {nets guide_file report} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach net $nets { dict set names [$net getName] 1 }

  # Write the trunk nets' guides alone
  set guides [read_guide_file $guide_file]
  set trunk_guides [dict create]
  dict for {name lines} $guides {
    if {[dict exists $names $name]} { dict set trunk_guides $name $lines }
  }
  set trunk_file [file rootname $guide_file]_trunk.guide
  write_guide_file $trunk_file $trunk_guides

  # Set the other nets aside
  set aside {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
    $net setSpecial
    lappend aside $net
  }
  set blockages [block_below_clock_layers $nets]
  read_guides $trunk_file
  # The markers against the blockages that stay after the first iterations cannot be mended, so
  # half the router's iterations serve: 12 stayed from the 5th to the 64th in the first trial
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 32

  # Bring the other nets back
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  foreach net $aside { $net clearSpecial }
  puts "Trunk nets routed alone: [dict size $trunk_guides] nets, [llength $aside] other nets set aside"
}

# Trunk nets with a wire below the clock layers outside every one of their own cells and pins
proc trunk_nets_outside {nets} {
  global clock_layers level
  set outside {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    set boxes [lmap terminal [terminal_boxes $net] {lrange $terminal 0 3}]
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via" || [[lindex $shape 0] getName] in $clock_layers($level)} continue
      lassign $shape - x0 y0 x1 y1
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { set inside 1; break }
      }
      if {!$inside} {
        lappend outside $net
        break
      }
    }
  }
  return $outside
}

# Trunk nets named in a marker of the router's report that no blockage takes part in. Markers
# against the blockages are left from the pass alone, while one between two nets stays in the
# layout: the top's first trunk round left a short between VDD and a spine net on M5.
proc trunk_nets_in_markers {report nets} {
  set names [dict create]
  foreach net $nets { dict set names [$net getName] $net }
  set found [dict create]
  if {![file readable $report]} { error "no router report $report" }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources] || [string match *obstruction* $sources]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set name [string map {\\ {}} $name]
      if {[dict exists $names $name]} { dict set found $name [dict get $names $name] }
    }
  }
  close $handle
  return [dict values $found]
}

# Shapes of a routed wire: segments as {layer x0 y0 x1 y1}, vias as {via VIA x y}
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Patches of a routed wire as {layer x0 y0 x1 y1}. The path iterator leaves them out and the
# decoder's getRect takes output arguments that Tcl can't pass, so each patch's offsets from the
# point before it come from the wire's own data, where a patch is the opcode 14 (WOP_RECT) and
# three operands after it.
proc wire_patches {wire} {
  set offsets {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
  }
  if {![llength $offsets]} { return {} }

  # Walk the wire for each patch's layer and point
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  set point {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {[llength $patches] >= [llength $offsets]} { error "wire of [[$wire getNet] getName] has more patches than its data" }
      lassign [lindex $offsets [llength $patches]] dx0 dy0 dx1 dy1
      lassign $point x y
      lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} { error "wire of [[$wire getNet] getName] has [llength $offsets] patches in its data and [llength $patches] in its path" }
  return $patches
}

# Take off the pin access that the router wrote after a pass with the other nets set aside
# Read back from that database, it stopped the global router's guide reader with a crash in
# findPinAccessPointPositions (the trunk pass left 170 access points on 1,155 pins). The detailed
# router computes the access again.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set last -1
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    set last [expr {max($last, [$inst getPinAccessIdx])}]
    $inst setPinAccessIdx -1
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      for {set index 0} {$index <= $last} {incr index} { $master clearPinAccess $index }
    }
  }
}

# Hold the trunk nets: their wires become special wires that the router keeps and routes around,
# and each wire is kept unattached until release_trunk_nets puts it back
# The router checks no corner-to-corner spacing against special wires, so a held shape is drawn
# a margin wider on M2 and above, with each via's metal as well. Without it the signal wires came
# within the kit's corner spacing of the trunk at 14 places on the engine's routes, and at none
# with the margin.
# Nor does it see a held shape's line ends: widened past the layer's end-of-line width, a shape
# has none, and a signal wire came within the end-of-line keep-out of a trunk wire's real end on
# M2 (engine E1: 3 keep-out and 1 spacing marker on 31 nm of reach, where the margin kept 28).
# So a shape narrower than that width is grown on every side, and a wider one at its ends, by the
# keep-out's reach past the layer's spacing, where that exceeds the margin.
# A held shape's box: grown by the margin, and by the layer's end-of-line reach where that is more
# (on every side of a shape narrower than the end-of-line width, at the ends of a wider one)
proc held_box {layer x0 y0 x1 y1 margin} {
  set reach $margin
  set eol_width 0
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    set reach [expr {max($reach, [$rule getForwardExt] - [$layer getSpacing] + 1)}]
    set eol_width [expr {max($eol_width, [$rule getEolWidth])}]
  }
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {min($width, $height) < $eol_width || $width == $height} {
    set grow_x $reach
    set grow_y $reach
  } elseif {$width > $height} {
    set grow_x $reach
    set grow_y $margin
  } else {
    set grow_x $margin
    set grow_y $reach
  }
  return [list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]]
}

proc hold_trunk_nets {nets {margin 10}} {
  set block [ord::get_db_block]
  set held [dict create]
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "trunk net [$net getName] has no wire to hold" }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [concat [wire_shapes $wire] [wire_patches $wire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
          odb::dbSBox_create $swire $layer {*}[held_box $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $margin] NONE
          incr shapes
        }
      } else {
        lassign $shape layer x0 y0 x1 y1
        if {[$layer getRoutingLevel] >= 2} {
          odb::dbSBox_create $swire $layer {*}[held_box $layer $x0 $y0 $x1 $y1 $margin] NONE
        } else {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
      }
      incr shapes
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] $copy
  }
  puts "Trunk nets held: [dict size $held] nets as $shapes special shapes"
  return $held
}

proc release_trunk_nets {held} {
  set block [ord::get_db_block]
  dict for {name copy} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
  }
  puts "Trunk nets released: [dict size $held] nets"
}
