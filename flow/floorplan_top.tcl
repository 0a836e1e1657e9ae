# Top floorplan

source flow/common.tcl

# Read the netlist
read_physical
read_libraries SS
read_verilog $build_dir/synth.v
link_design $level
read_flow_constraints
set block [ord::get_db_block]
set database_units [[ord::get_db_tech] getDbUnitsPerMicron]

# Set the outline
lassign $die($level) die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the engines in a row above the south band
set engine_master [[ord::get_db] findMaster lzm_engine]
set engine_width [expr {[$engine_master getWidth] / double($database_units)}]
set engine_height [expr {[$engine_master getHeight] / double($database_units)}]
set engine_y [expr {$core_margin + $south_band($level)}]
set engine_x {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $engine_master} continue
  if {![regexp {u_engine(\d+)} [$inst getName] -> index]} { error "[$inst getName] names no engine index" }
  set x [expr {$engine_west_edge + $index * ($engine_width + $engine_channel)}]
  dict set engine_x $index $x
  place_macro -macro_name [$inst getName] -location [list $x $engine_y] -orientation R0
}
puts "Placed [dict size $engine_x] engines at y $engine_y"

# Place each engine's staging macros under it, in two pairs facing their channels
set staging_master [[ord::get_db] findMaster fakeregfile_64x64]
set staging_width [expr {[$staging_master getWidth] / double($database_units)}]
set staging_channel 10.044
set staging_y [snap [expr {$core_margin + 8.64}] 0.048]
set group_width [expr {4 * $staging_width + 2 * $staging_channel}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $staging_master} continue
  if {![regexp {u_staging(\d+)\..*g_quarter\\?\[(\d+)\\?\]} [$inst getName] -> index quarter]} {
    error "[$inst getName] names no staging unit and quarter"
  }
  set left [expr {[dict get $engine_x $index] + ($engine_width - $group_width) / 2}]
  set pair [expr {$quarter / 2}]
  set side [expr {$quarter % 2}]
  set x [expr {$left + $pair * (2 * $staging_width + $staging_channel) + $side * ($staging_width + $staging_channel)}]
  set orientation [expr {$side == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $staging_y] -orientation $orientation
}

# Find the scan pipeline flops of each engine chain by following it from pin to pin. A path
# passes buffers, the inverters of the flops' inverted outputs, and plain flops from D to QN.
proc pipeline_flops {net target} {
  set flops {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {"[$inst getName]/$pin" eq $target} { return $flops }
      if {[regexp {^(BUF|INV)} $master]} {
        lappend next [$inst findITerm Y] {}
      } elseif {[string match DFFHQN* $master] && $pin eq "D"} {
        lappend next [$inst findITerm QN] $inst
      } else {
        error "[$net getName] on the way to $target reaches [$inst getName]/$pin"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $target} { return $flops }
    }
    if {[llength $next] != 2} { error "[$net getName] on the way to $target has [expr {[llength $next] / 2}] loads" }
    lassign $next output flop
    if {$flop ne ""} { lappend flops $flop }
    set net [$output getNet]
  }
}

set pipelines {}
set scan_pipeline_flops {}
for {set chain 0} {$chain < 16} {incr chain} {
  set engine u_engine[expr {$chain / 4}]
  set pin [expr {$chain % 4}]
  set inbound [pipeline_flops [[$block findBTerm scan_in\[$chain\]] getNet] "$engine/scan_in\[$pin\]"]
  set outbound [pipeline_flops [[[$block findInst $engine] findITerm scan_out\[$pin\]] getNet] "scan_out\[$chain\]"]
  if {[llength $inbound] != [llength $outbound]} {
    error "chain $chain has [llength $inbound] stages to $engine and [llength $outbound] back"
  }
  dict set pipelines $chain [list $inbound $outbound]
  lappend scan_pipeline_flops {*}[lmap flop [concat $inbound $outbound] {$flop getName}]
  puts "Chain $chain: [llength $inbound] pipeline stages each way to $engine"
}

# Swap flops for scan flops, all but the pipeline flops
source flow/scan_swap.tcl

# Input stream, clock and reset at the south centre
set stream [concat s_axis_tvalid s_axis_tready s_axis_tlast [port_names s_axis_tdest*] [port_names s_axis_tkeep*] [port_names s_axis_tdata*]]
set centre [expr {$die_width / 2}]
place_pin_row [concat $stream] south [expr {$centre - 80}] [expr {$centre + 80}]
place_pin_row {rst_n} south [expr {$centre + 80}] [expr {$centre + 81}]

# Put the clock pin on M7, on a track 4n+2, which is neither reserved (4n) nor a supply strap's
# (4n+1 and 4n+3), so that the clock starts on its own layers. On M5 the trunk left the pin by
# jogs of up to 1 um on M4 and M5 beside it.
set clock_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set clock_index 0
while {[lindex $clock_tracks $clock_index] < ($centre + 81.5) * $database_units || $clock_index % 4 != 2} { incr clock_index }
set clock_x [expr {[lindex $clock_tracks $clock_index] / double($database_units)}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.096] -pin_size {0.032 0.192}
puts "Clock pin on M7 track $clock_index at x $clock_x"

# Token streams on the north edge, each over its engine's token pins
dict for {index x} $engine_x {
  set tokens [concat tok${index}_ready tok${index}_valid tok${index}_last [port_names tok${index}_data*]]
  place_pin_row $tokens north [expr {$x + 30.0}] [expr {$x + 160.0}]
}

# Scan on the west edge at the engines' scan pin height, AXI4-Lite above it
set control [concat s_axil_aclk s_axil_aresetn [port_names s_axil_aw*] [port_names s_axil_w*] [port_names s_axil_b*] [port_names s_axil_ar*] [port_names s_axil_r*]]
set scan [concat scan_en [port_names scan_in*] [port_names scan_out*]]
place_pin_row $scan west 24.0 52.0
place_pin_row $control west 54.0 154.0

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the scan pipeline flops at even steps between the west scan pins and the engines' scan
# pins, in the rows just under the engines, and fix them there
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [expr {[$row_site getHeight] / double($database_units)}]
set pipeline_top [expr {$engine_y - $macro_halo}]
set pipeline_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / double($database_units)}]
  if {$y >= $pipeline_top - 8 * $row_height - 0.001 && $y + $row_height <= $pipeline_top + 0.001} {
    lappend pipeline_rows $row
  }
}
if {[llength $pipeline_rows] == 0} { error "no rows under the engines for the scan pipeline" }

# Note the spans that cells and macros already take in those rows
proc note_taken_spans {} {
  global taken pipeline_rows
  set taken [dict create]
  foreach row $pipeline_rows { dict set taken $row {} }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row $pipeline_rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}
note_taken_spans

proc pin_centre {pin} {
  global database_units
  set box [expr {[string match *ITerm* $pin] ? [$pin getBBox] : [[lindex [$pin getBPins] 0] getBBox]}]
  return [list [expr {[$box xCenter] / double($database_units)}] [expr {[$box yCenter] / double($database_units)}]]
}

# Put a flop on the free sites nearest to a point
proc place_pipeline_flop {flop x y {margin 0} {room 0}} {
  global taken pipeline_rows site_width database_units
  set width [[$flop getMaster] getWidth]
  set span [expr {max($width, $room)}]
  set target [expr {round($x * $database_units)}]
  set best ""
  set best_distance inf
  foreach row $pipeline_rows {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
    set start [expr {[$row_box xMin] + round(($target - $width / 2 - [$row_box xMin]) / double($site_width)) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set candidate [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      if {$candidate - $margin < [$row_box xMin] || $candidate + $span + $margin > [$row_box xMax]} continue
      set free 1
      foreach used [dict get $taken $row] {
        if {$candidate - $margin < [lindex $used 1] && $candidate + $span + $margin > [lindex $used 0]} { set free 0; break }
      }
      if {!$free} continue
      set distance [expr {abs($candidate + $width / 2 - $target) + abs($row_y - $y * $database_units)}]
      if {$distance < $best_distance} {
        set best [list $row $candidate]
        set best_distance $distance
      }
      break
    }
  }
  if {$best eq ""} { error "no free sites for [$flop getName] near ($x, $y)" }
  lassign $best row candidate
  $flop setOrient [$row getOrient]
  $flop setLocation $candidate [[$row getBBox] yMin]
  $flop setPlacementStatus FIRM
  dict lappend taken $row [list [expr {$candidate - $margin}] [expr {$candidate + $span + $margin}]]
}

dict for {chain ways} $pipelines {
  lassign $ways inbound outbound
  set engine [$block findInst u_engine[expr {$chain / 4}]]
  set pin [expr {$chain % 4}]
  set ends [list \
    [list [$block findBTerm scan_in\[$chain\]] [$engine findITerm scan_in\[$pin\]] $inbound] \
    [list [$engine findITerm scan_out\[$pin\]] [$block findBTerm scan_out\[$chain\]] $outbound]]
  foreach end $ends {
    lassign $end from to flops
    lassign [pin_centre $from] x0 y0
    lassign [pin_centre $to] x1 y1
    set steps [expr {[llength $flops] + 1}]
    set index 1
    foreach flop $flops {
      place_pipeline_flop $flop [expr {$x0 + $index * ($x1 - $x0) / $steps}] [expr {$y0 + $index * ($y1 - $y0) / $steps}]
      incr index
    }
  }
}
puts "Placed [llength $scan_pipeline_flops] scan pipeline flops"

# Place the reset registers in the south rows and fix them there. Each engine's copy stands at
# the reset pin. Each token copy also holds its engine's token valid low, an output on the north
# edge, so it stands halfway along the path from the reset pin to that output. Left to the placer,
# a token copy stood 1.1 ps short of the input budget at SS.
set pipeline_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round(($core_margin + 4 * $row_height) * $database_units)} { lappend pipeline_rows $row }
}
note_taken_spans
lassign [pin_centre [$block findBTerm rst_n]] reset_x reset_y
set reset_room [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] getWidth]
set reset_margin [expr {$padding_sites * $site_width}]
set reset_flops 0
for {set engine 0} {$engine < 4} {incr engine} {
  lassign [pin_centre [$block findBTerm tok${engine}_valid]] valid_x valid_y
  set along [expr {(abs($valid_x - $reset_x) + abs($valid_y - $reset_y)) / 2}]
  set token_x [expr {$reset_x + ($valid_x < $reset_x ? -1 : 1) * min(abs($valid_x - $reset_x), $along)}]
  foreach {name x} [list engine_reset_n $reset_x token_reset_n $token_x] {
    set flop [$block findInst "g_reset_copy\\\[$engine\\\].${name}\$_DFF_P_"]
    if {$flop eq "NULL"} { error "no reset register g_reset_copy($engine).$name" }
    # Keep room for the largest scan flop and its padding, since repair may size it up
    place_pipeline_flop $flop $x $reset_y $reset_margin $reset_room
    incr reset_flops
  }
}
puts "Placed $reset_flops reset registers"

# Place each engine's copy of the statistics clear in the south rows under the engine's pin and
# fix it there, so the long path from the registers on the west edge ends at a top register and
# the engine's own input path starts beside its pin. Left to the placer, a copy could stand at the
# west end of its path and leave the engine the whole wire.
set clear_flops 0
for {set engine 0} {$engine < 4} {incr engine} {
  set flop [$block findInst "g_stat_clear_copy\\\[$engine\\\].stat_clear_q\$_DFF_P_"]
  if {$flop eq "NULL"} { error "no statistics clear register g_stat_clear_copy($engine).stat_clear_q" }
  lassign [pin_centre [[$block findInst u_engine$engine] findITerm cfg_stat_clear]] clear_x clear_y
  place_pipeline_flop $flop $clear_x $clear_y $reset_margin $reset_room
  incr clear_flops
}
puts "Placed $clear_flops statistics clear registers"

# Place the statistics read's register number halfway between the read address pins on the west
# edge and engine 3's statistics pins, in the south rows, and fix it there. The number leaves an
# axil_clk register and reaches each engine's statistics register (g_stat_read) in one clk cycle.
# Beside the AXI4-Lite pins it left that path about 650 um of wire to engine 3, which missed setup
# by 4.9 ps at SS after the ECO; halfway, the input path from the pins (818 ps of budget) takes
# the other half.
lassign [pin_centre [$block findBTerm {s_axil_araddr[2]}]] address_x address_y
lassign [pin_centre [[$block findInst u_engine3] findITerm {stat_bytes[0]}]] statistics_x statistics_y
set number_flops 0
for {set bit 0} {$bit < 3} {incr bit} {
  set flop [$block findInst "stat_register\\\[$bit\\\]\$_DFF_P_"]
  if {$flop eq "NULL"} { error "no register number flop stat_register($bit)" }
  place_pipeline_flop $flop [expr {($address_x + $statistics_x) / 2}] [expr {($address_y + $statistics_y) / 2}] $reset_margin $reset_room
  incr number_flops
}
puts "Placed $number_flops statistics register number flops"

# Build the power grid
source flow/pdn_top.tcl

# Apply the manufacturing rules
source flow/rules.tcl

save_stage floorplan
