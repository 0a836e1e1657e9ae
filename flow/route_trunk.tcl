# Trunk clock routing

source flow/common.tcl
set route_threads 8

load_stage global_route {SS FF}
source flow/rules.tcl
set reports $build_dir/reports
file mkdir $reports

# Cut the trunk clock nets' guides below the clock layers to their pins' cells
# The global route leaves guides on every layer from the pin up in each pin's gcell, and the router
# jogged on M2 to M4 there outside the cell. The cut makes the wire rise as a via stack over the cell.
source flow/trunk_guides.tcl
source flow/trunk_route.tcl
clip_trunk_guides $build_dir/route.guide $build_dir/route_clipped.guide

# Route the trunk nets in detail alone, with the layers below the clock layers blocked outside
# their cells
# The cut guides steer the detailed router only in its first iterations, so among every other net
# it still jogged on M2 to M4 just outside the trunk buffers (451 segments in a clean build of the
# release flow). The signal routing runs in a session of its own, since a second detailed_route in
# this one, after the other nets came back, found their pins outside their guides (DRT-0218).
set_thread_count $route_threads
set trunk_nets [lmap net [clock_trunk_nets] {expr {[llength [terminal_boxes $net]] >= 2 ? $net : [continue]}}]
route_trunk_alone $trunk_nets $build_dir/route_clipped.guide $reports/route_trunk_drc.rpt
save_stage route_trunk

# Route again, alone and in a session of their own, the nets that left their own cells or that a
# marker between two nets names, for up to three more rounds while their number falls
# With every trunk cell open at once, a net could run on M4 inside another net's cell beside its
# own; in a later round only the listed nets' cells are open and the other trunk nets are held.
# The later round's session crashed on exit in the router's destructor (FlexPA) after it had
# written its database, so its result counts by the line that it prints after writing.
set outside [lmap net [trunk_nets_outside $trunk_nets] {$net getName}]
set marked [lmap net [trunk_nets_in_markers $reports/route_trunk_drc.rpt $trunk_nets] {$net getName}]
puts "Trunk nets outside their own cells after round 1: [llength $outside]; in a marker between nets: [llength $marked]"
set outside [lsort -unique [concat $outside $marked]]
for {set round 2} {$round <= 4 && [llength $outside]} {incr round} {
  set handle [open $build_dir/route_trunk_again.txt w]
  foreach name $outside { puts $handle $name }
  close $handle
  set ::env(TRUNK_NETS) $build_dir/route_trunk_again.txt
  file delete $build_dir/route_trunk_again.odb
  catch {exec openroad -no_init -exit flow/route_trunk_again.tcl 2>@1} output
  puts $output
  if {![regexp {Trunk round written: (\d+) nets outside their own cells or in a marker between nets: ?([^\n]*)} $output -> count names]
      || ![file exists $build_dir/route_trunk_again.odb]} {
    puts "Trunk round $round failed, so the routes of the round before stand"
    break
  }
  if {$count >= [llength $outside]} {
    puts "Trunk round $round left $count nets outside, against [llength $outside] before, so the routes of the round before stand"
    break
  }
  file rename -force $build_dir/route_trunk_again.odb $build_dir/route_trunk.odb
  set outside [split [string trim $names]]
  puts "Trunk nets outside their own cells after round $round: $count"
}
