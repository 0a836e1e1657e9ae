# Bad floorplan: the upper macro row moved down onto the lower one
# Expect: macro rows

set bottoms [lsort -real -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [[$inst getBBox] yMin] : 1e12}
}]]
set lower [lindex $bottoms 0]
set upper [lindex $bottoms 1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [[$inst getBBox] yMin] != $upper} continue
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  $inst setLocation [$box xMin] [expr {$lower + [$box yMax] - [$box yMin]}]
}
