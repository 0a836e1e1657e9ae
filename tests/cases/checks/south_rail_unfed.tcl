# Second ground rail without via stacks around the input pins
# Expect: VSS drop

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[string match s_axis_* [$bterm getName]]} { lappend pin_x [[$bterm getBBox] xCenter] }
}
set reach [expr {round(100 * $units)}]
set west [expr {[tcl::mathfunc::min {*}$pin_x] - $reach}]
set east [expr {[tcl::mathfunc::max {*}$pin_x] + $reach}]
set rail_y [expr {[[$block getCoreArea] yMin] + round(0.54 * $units)}]
set m2 [[ord::get_db_tech] findLayer M2]
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box yMin] > $rail_y || [$box yMax] < $rail_y} continue
    if {[$box xMin] < $west || [$box xMax] > $east} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {[$via getBottomLayer] ne $m2} continue
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts [format "Removed %d M2-M3 vias of the VSS rail at y %.2f um between x %.2f and %.2f um" \
  $removed [microns $rail_y] [microns $west] [microns $east]]
