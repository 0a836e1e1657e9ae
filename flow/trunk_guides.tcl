# Route guide files

# Read a guide file into a dictionary from net name to its guide lines
proc read_guide_file {path} {
  set handle [open $path]
  set guides [dict create]
  set net ""
  set lines {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$net eq ""} {
      set net $line
    } elseif {$line eq "("} {
      set lines {}
    } elseif {$line eq ")"} {
      dict set guides $net $lines
      set net ""
    } else {
      lappend lines $line
    }
  }
  close $handle
  if {$net ne ""} { error "$path ends inside the guides of $net" }
  return $guides
}

proc write_guide_file {path guides} {
  set handle [open $path w]
  dict for {name lines} $guides {
    puts $handle $name
    puts $handle "("
    foreach line $lines { puts $handle $line }
    puts $handle ")"
  }
  close $handle
}

# Boxes where a net may leave the clock layers: the box of each standard cell on it, and only the
# pin itself on a macro, a partition or the block's own port. Each comes with its kind and the
# box of its pin.
proc terminal_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [$iterm getBBox]
    set pin [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list {*}$pin pin $pin]
    } else {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] cell $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend boxes [list {*}$pin pin $pin]
      }
    }
  }
  return $boxes
}

# Tell whether guide lines form one piece that reaches every terminal box. Boxes on one layer join
# where they touch, boxes on neighbouring layers where they overlap.
proc guides_connected {lines terminals} {
  set tech [ord::get_db_tech]
  set count [llength $lines]
  set boxes {}
  foreach line $lines {
    lassign $line x0 y0 x1 y1 layer
    lappend boxes [list $x0 $y0 $x1 $y1 [[$tech findLayer $layer] getRoutingLevel]]
  }
  if {$count == 0} { return 0 }

  # Spread from the first box
  set reached_boxes [list 0]
  set pending [list 0]
  while {[llength $pending]} {
    set pending [lassign $pending first]
    lassign [lindex $boxes $first] ax0 ay0 ax1 ay1 alevel
    for {set second 0} {$second < $count} {incr second} {
      if {$second in $reached_boxes} continue
      lassign [lindex $boxes $second] bx0 by0 bx1 by1 blevel
      set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$alevel == $blevel} {
        set joined [expr {$width >= 0 && $height >= 0 && ($width > 0 || $height > 0)}]
      } else {
        set joined [expr {abs($alevel - $blevel) == 1 && $width > 0 && $height > 0}]
      }
      if {$joined} {
        lappend reached_boxes $second
        lappend pending $second
      }
    }
  }
  if {[llength $reached_boxes] != $count} { return 0 }
  foreach terminal $terminals {
    lassign $terminal tx0 ty0 tx1 ty1
    set reached 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {min($x1, $tx1) > max($x0, $tx0) && min($y1, $ty1) > max($y0, $ty0)} {
        set reached 1
        break
      }
    }
    if {!$reached} { return 0 }
  }
  return 1
}

# Cut the guides of the trunk clock nets below the bottom clock layer down to their terminal boxes.
# The detailed router charges for leaving a guide box, at track resolution, in its first
# iterations, so a guide as large as the pin's gcell lets it jog on the lower layers there.
proc clip_trunk_guides {input output {selected all}} {
  global clock_layers level
  set tech [ord::get_db_tech]
  set clock_bottom [lindex $clock_layers($level) 0]
  set bottom_level [[$tech findLayer $clock_bottom] getRoutingLevel]
  set guides [read_guide_file $input]
  set grid [[ord::get_db_block] getGCellGrid]
  set gcell_width [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set gcell_height [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set lifted_hops 0
  set nets 0
  set changed_nets 0
  set lines_before 0
  set lines_after 0
  set landings 0
  set uncut {}
  set single {}
  set local {}
  if {$selected eq "all"} { set selected [clock_trunk_nets] }
  foreach net $selected {
    set name [$net getName]
    set terminals [terminal_boxes $net]
    if {[llength $terminals] < 2} {
      lappend single $name
      continue
    }
    if {![dict exists $guides $name]} { error "$input has no guides for clock net $name" }
    set kept {}
    set lower {}
    set stacked {}
    set hops {}
    foreach line [dict get $guides $name] {
      lassign $line x0 y0 x1 y1 layer
      set layer_level [[$tech findLayer $layer] getRoutingLevel]
      if {$layer_level >= $bottom_level} {
        lappend kept $line
        continue
      }
      incr lines_before

      # Lift a hop of the global route below the clock layers onto the clock layer of its direction
      set on_pin 0
      foreach terminal $terminals {
        lassign [lindex $terminal 5] px0 py0 px1 py1
        if {min($x1, $px1) > max($x0, $px0) && min($y1, $py1) > max($y0, $py0)} { set on_pin 1 }
      }
      if {$layer_level > 1 && (!$on_pin || $x1 - $x0 > $gcell_width || $y1 - $y0 > $gcell_height)} {
        set direction [[$tech findLayer $layer] getDirection]
        set hop_layer $clock_bottom
        foreach clock_layer $clock_layers($level) {
          if {[[$tech findLayer $clock_layer] getDirection] eq $direction} { set hop_layer $clock_layer }
        }
        lappend hops "$x0 $y0 $x1 $y1 $hop_layer"
      }

      foreach terminal $terminals {
        lassign $terminal tx0 ty0 tx1 ty1 kind pin
        lassign $pin px0 py0 px1 py1
        if {min($x1, $px1) <= max($x0, $px0) || min($y1, $py1) <= max($y0, $py0)} continue

        # Keep the first layer and a macro or port pin in the global-route box
        # The router takes a guide below its bottom routing layer only as via access within one gcell.
        if {$layer_level == 1 || $kind eq "pin"} {
          set cut "[expr {max($x0, $tx0)}] [expr {max($y0, $ty0)}] [expr {min($x1, $tx1)}] [expr {min($y1, $ty1)}] $layer"
          if {$cut ni $lower} { lappend lower $cut }
        }
        if {$kind eq "cell" && $terminal ni $stacked} { lappend stacked $terminal }
      }
    }

    # Stack each cell's layers between the first and the bottom clock layer over the cell, half a
    # wire inside it, since row edges lie on M2 and M4 tracks and a wire there reaches into the next row
    # The first layer covers the whole cell, one gcell a box: with the global route's gcell alone,
    # a clock load whose pin spans two gcells had its pin access outside the guide when the trunk
    # nets routed first had taken the access points inside it (DRT-0218).
    set first_layer [[$tech findRoutingLayer 1] getName]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    foreach terminal $stacked {
      lassign $terminal tx0 ty0 tx1 ty1
      foreach gx0 $grid_x gx1 [concat [lrange $grid_x 1 end] [expr {[lindex $grid_x end] + $gcell_width}]] {
        if {$gx1 <= $tx0 || $gx0 >= $tx1} continue
        foreach gy0 $grid_y gy1 [concat [lrange $grid_y 1 end] [expr {[lindex $grid_y end] + $gcell_height}]] {
          if {$gy1 <= $ty0 || $gy0 >= $ty1} continue
          set piece "[expr {max($tx0, $gx0)}] [expr {max($ty0, $gy0)}] [expr {min($tx1, $gx1)}] [expr {min($ty1, $gy1)}] $first_layer"
          if {$piece ni $lower} { lappend lower $piece }
        }
      }
      for {set layer_level 2} {$layer_level < $bottom_level} {incr layer_level} {
        set layer [$tech findRoutingLayer $layer_level]
        set inset [expr {[$layer getWidth] / 2}]
        if {$tx1 - $tx0 > 4 * $inset && $ty1 - $ty0 > 4 * $inset} {
          lappend lower "[expr {$tx0 + $inset}] [expr {$ty0 + $inset}] [expr {$tx1 - $inset}] [expr {$ty1 - $inset}] [$layer getName]"
        } else {
          lappend lower "$tx0 $ty0 $tx1 $ty1 [$layer getName]"
        }
      }
    }

    # Let the stack land on the bottom clock layer anywhere over its cell, which may reach into
    # the next gcell
    foreach terminal $stacked {
      lassign $terminal tx0 ty0 tx1 ty1
      lappend kept "$tx0 $ty0 $tx1 $ty1 $clock_bottom"
      incr landings
    }
    lappend kept {*}$lower {*}$hops
    incr lines_after [llength $lower]
    incr lifted_hops [llength $hops]

    # Lift a net routed globally only below the clock layers onto them, over its terminals' box
    set lifted 0
    foreach line [dict get $guides $name] {
      if {[[$tech findLayer [lindex $line 4]] getRoutingLevel] >= $bottom_level} { set lifted 1 }
    }
    if {!$lifted} {
      set x0 [tcl::mathfunc::min {*}[lmap box $terminals {lindex $box 0}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $terminals {lindex $box 1}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $terminals {lindex $box 2}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $terminals {lindex $box 3}]]
      foreach layer $clock_layers($level) { lappend kept "$x0 $y0 $x1 $y1 $layer" }
      lappend local $name
    }
    # Keep a net's global-route guides if the cut ones fall apart
    if {![guides_connected $kept $terminals]} {
      set whole [guides_connected [dict get $guides $name] $terminals]
      puts "Clock net $name: guides kept as routed globally, since the cut ones are not in one piece\
        ([expr {$whole ? "the global-route ones are" : "nor are the global-route ones"}])"
      lappend uncut $name
      continue
    }
    incr nets
    if {$kept ne [dict get $guides $name]} { incr changed_nets }
    dict set guides $name $kept
  }
  write_guide_file $output $guides
  puts "Clock guides below $clock_bottom: $nets trunk nets cut, $changed_nets changed, $lines_before boxes\
    replaced by $lines_after on the terminals, $landings landings on $clock_bottom over cells,\
    $lifted_hops hops lifted onto the clock layers, [llength $local] nets lifted whole, [llength $uncut] left uncut"
  if {[llength $single]} { puts "Clock nets with a single terminal, left alone: [join $single {, }]" }
}
