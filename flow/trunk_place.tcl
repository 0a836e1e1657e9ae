# Placement of the trunk's cells clear of supply straps
#
# The trunk stage blocks the layers below the clock layers outside the trunk cells, so a trunk
# cell's pins reach the first clock layer through vias inside its own outline. A cell that lies
# under a supply strap of that layer has no track left for them: on the top of the trunk routing
# build a BUFx2 delay stage on the spine's west branch (0.27 um wide) stood under an M5 strap pair,
# below the top's clock layers M6 and M7, and the router left a short between VDD and the branch
# net there. In the engine the INVx4 dummy load clkload16 stood under a strap pair, and the trunk
# stage took its pin to the M5 stack of its driver in the row above, over the row edge between the
# two cells (0.213 um of M3, the one segment of rule (a) after the route stage).
#
# Each such cell moves along its row to the nearest site that clears it, and is then locked while
# the others are legalized around it. At the top, where M5 is blocked outside the cells, a cell is
# clear when its outline, widened by the M5 spacing and one M5 width, crosses no strap. In the
# engine, where M5 is a clock layer, a cell is clear when M5 has a track of its grid for each of its
# trunk pins inside its outline, the trunk rule's spacing (not the layer's) and half a wire from
# every strap, since the trunk wire keeps the rule's spacing.
# Only vertical straps are looked at, since a move along the row clears only those.

# Supply strap x ranges on a vertical layer, as {xMin xMax yMin yMax} in database units
proc supply_strap_boxes {layer_name} {
  set block [ord::get_db_block]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
        lappend boxes [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Spacing of the clock trunk rule on a layer, or the layer's own where the rule is not yet made
proc trunk_spacing {layer} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} { return [expr {max([$layer getSpacing], [$layer_rule getSpacing])}] }
  }
  return [$layer getSpacing]
}

# Track positions of a vertical layer's grid
proc track_positions {layer} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[$grid getTechLayer] eq $layer} { return [$grid getGridX] }
  }
  error "no track grid on [$layer getName]"
}

# Number of the layer's tracks in the x range from left to right, in the y range from bottom to
# top, whose wire keeps the spacing from every strap box
proc free_tracks {boxes left right bottom top layer spacing tracks} {
  set half [expr {[$layer getWidth] / 2}]
  set keep [expr {$spacing + $half}]
  set free [list [list [expr {$left + $half}] [expr {$right - $half}]]]
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    if {$y0 >= $top || $y1 <= $bottom} continue
    set cut_left [expr {$x0 - $keep}]
    set cut_right [expr {$x1 + $keep}]
    set next {}
    foreach interval $free {
      lassign $interval a b
      if {$cut_right <= $a || $cut_left >= $b} { lappend next $interval; continue }
      if {$cut_left > $a} { lappend next [list $a $cut_left] }
      if {$cut_right < $b} { lappend next [list $cut_right $b] }
    }
    set free $next
  }
  set count 0
  foreach x $tracks {
    if {$x < $left || $x > $right} continue
    foreach interval $free {
      lassign $interval a b
      if {$x >= $a && $x <= $b} { incr count; break }
    }
  }
  return $count
}

# Whether a cell from left to right and bottom to top is clear of the straps: its whole outline
# widened by the clearance, or a track for each of its trunk pins
proc clear_of_straps {boxes left right bottom top layer whole clearance pins spacing tracks} {
  if {$whole} { return [expr {![meets_strap $boxes [expr {$left - $clearance}] [expr {$right + $clearance}] $bottom $top]}] }
  return [expr {[free_tracks $boxes $left $right $bottom $top $layer $spacing $tracks] >= $pins}]
}

# Whether the x range from left to right, in the y range from bottom to top, meets one of the boxes
proc meets_strap {boxes left right bottom top} {
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { return 1 }
  }
  return 0
}

# Whether a row at the height bottom holds the x range from left to right
proc in_row {rows left right bottom} {
  foreach row $rows {
    lassign $row x0 x1 y0
    if {$y0 == $bottom && $x0 <= $left && $x1 >= $right} { return 1 }
  }
  return 0
}

# Move each instance of the list off the straps of the layer; return the number moved
proc clear_trunk_cells_of_straps {insts layer_name whole {reach 60}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
  set trunk_names [dict create]
  foreach net [clock_trunk_nets] { dict set trunk_names [$net getName] 1 }
  set boxes [supply_strap_boxes $layer_name]
  set spacing [trunk_spacing $layer]
  set tracks [expr {$whole ? {} : [track_positions $layer]}]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set rows [lmap row [$block getRows] {
    set row_box [$row getBBox]
    list [$row_box xMin] [$row_box xMax] [$row_box yMin]
  }]
  set moved {}
  foreach inst $insts {
    set box [$inst getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    # Each pin on a trunk net needs a track of its own
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $trunk_names [[$iterm getNet] getName]]} { incr pins }
    }
    if {[clear_of_straps $boxes [$box xMin] [$box xMax] $bottom $top $layer $whole $clearance $pins $spacing $tracks]} continue
    # Fixed cells (taps, macros) are obstacles for the cell's own outline
    set obstacles {}
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] >= $top || [$other_box yMax] <= $bottom} continue
      if {abs([$other_box xMin] - [$box xMin]) > ($reach + 10) * $step} continue
      lappend obstacles [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
    }
    set found 0
    for {set count 1} {$count <= $reach && !$found} {incr count} {
      foreach sign {-1 1} {
        set shift [expr {$sign * $count * $step}]
        set left [expr {[$box xMin] + $shift}]
        set right [expr {[$box xMax] + $shift}]
        if {[in_row $rows $left $right $bottom]
            && [clear_of_straps $boxes $left $right $bottom $top $layer $whole $clearance $pins $spacing $tracks]
            && ![meets_strap $obstacles $left $right $bottom $top]} {
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + $shift}] $y
          set found 1
          break
        }
      }
    }
    if {!$found} { error "no site within $reach sites clears [$inst getName] of the $layer_name straps" }
    lappend moved $inst
    puts [format "Trunk cell %s moved %.3f um off the %s straps" [$inst getName] \
      [expr {$shift / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $layer_name]
  }
  if {[llength $moved]} {
    foreach inst $moved { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $moved { $inst setPlacementStatus PLACED }
  }
  return [llength $moved]
}

# The cells that drive or load a trunk net, macros left out
proc trunk_cells {} {
  set cells [dict create]
  foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}
