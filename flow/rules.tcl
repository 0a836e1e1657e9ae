# Manufacturing rules

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set database_units [$tech getDbUnitsPerMicron]

proc microns {value} {
  global database_units
  return [expr {$value / double($database_units)}]
}

# Clock rule: double spacing on the clock layers at the kit's own width
# The kit's width tables allow no wire between the minimum and five times it on M4 to M7, and a
# wider clock wire tapering to a pin breaks the rectangles-only rule, so only spacing is doubled.
lassign $clock_layers($level) clock_bottom clock_top
set clock_widths {}
set clock_spacings {}
set in_range 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $clock_bottom} { set in_range 1 }
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  if {$in_range} { set spacing [expr {2 * $spacing}] }
  lappend clock_widths [$layer getName] [microns $width]
  lappend clock_spacings [$layer getName] [microns $spacing]
  dict set clock_layer_rule [$layer getName] [list $width $spacing]
  if {[$layer getName] eq $clock_top} { set in_range 0 }
}
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  create_ndr -name clock_trunk -width $clock_widths -spacing $clock_spacings
} else {
  # Bring a rule saved by an earlier stage up to date
  dict for {name values} $clock_layer_rule {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    if {$layer_rule eq "NULL"} continue
    $layer_rule setWidth [lindex $values 0]
    $layer_rule setSpacing [lindex $values 1]
  }
}
puts "Clock rule clock_trunk: widths $clock_widths spacings $clock_spacings"
set_routing_layers -signal [join $signal_layers($level) -] -clock $clock_bottom-$clock_top

# Nets that carry the clock above the last buffer level: in the engine every clock net that clocks
# no register or macro, at the top every net on the way from the clock pin to a partition clock pin
proc clock_trunk_nets {} {
  global level
  set block [ord::get_db_block]
  set found {}
  if {$level eq "lzm_top"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "lzm_engine"} continue
      set net [[$inst findITerm clk] getNet]
      while {$net ne "NULL" && $net ni $found} {
        lappend found $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set net [[$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]] getNet]
      }
    }
    return $found
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      # A clock gate's clock pin passes the clock on, so a net that feeds only gates is trunk
      if {[$master isBlock] || ([$iterm isClocked] && ![string match ICG* [$master getName]])} { set leaf 1 }
    }
    if {!$leaf} { lappend found $net }
  }
  return $found
}

proc apply_clock_rules {} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  set count 0
  foreach net [clock_trunk_nets] {
    $net setNonDefaultRule $rule
    incr count
  }
  puts "Clock rule clock_trunk on $count nets"
}

# Mark the clock network, through gates, buffers and inverters, from each clock's source port
proc mark_clock_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set marked 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    $net setSigType CLOCK
    incr marked
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set inst [$iterm getInst]
      if {![regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  puts "Clock nets newly marked: $marked"
}

mark_clock_nets
apply_clock_rules

# Padding: one site each side of every cell with six or more signal pins
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
    }
    if {$signal_pins >= $padding_min_signal_pins} { lappend padded [$master getName] }
  }
}
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
puts "Padding of $padding_sites site on [llength $padded] masters with $padding_min_signal_pins or more signal pins"

# Reserve every fourth M7 track over the whole outline, after checking that no supply shape sits on one.
# The blockages go in after the power grid, because the grid builder keeps wide-wire spacing from them.
set reserved_layer [$tech findLayer M7]
if {[lindex $signal_layers($level) 1] eq "M7"} {
  set grid [$block findTrackGrid $reserved_layer]
  set track_x [$grid getGridX]
  set pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
  set half_width [expr {[$reserved_layer getWidth] / 2}]
  set first [lindex $track_x 0]
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} continue
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set on_layer [expr {[$via getTopLayer] eq $reserved_layer || [$via getBottomLayer] eq $reserved_layer}]
        } else {
          set on_layer [expr {[$box getTechLayer] eq $reserved_layer}]
        }
        if {!$on_layer} continue
        set low [expr {([$box xMin] - $first) / double($pitch)}]
        set high [expr {([$box xMax] - $first) / double($pitch)}]
        for {set index [expr {int(ceil($low))}]} {$index <= $high} {incr index} {
          if {$index % 4 == 0} { error "$net shape [$box xMin] [$box xMax] covers reserved M7 track $index" }
        }
      }
    }
  }
  set existing 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer} { incr existing }
  }
  if {$existing == 0} {
    set outline [$block getDieArea]
    set index 0
    foreach x $track_x {
      if {$index % 4 == 0} {
        odb::dbObstruction_create $block $reserved_layer [expr {$x - $half_width}] [$outline yMin] [expr {$x + $half_width}] [$outline yMax]
        incr existing
      }
      incr index
    }
  }
  puts "Reserved $existing M7 tracks"
}
