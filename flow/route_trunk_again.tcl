# Trunk clock routing, later round

source flow/common.tcl
set route_threads 8

load_stage route_trunk {SS FF}
source flow/rules.tcl
source flow/trunk_guides.tcl
source flow/trunk_route.tcl
set block [ord::get_db_block]
clear_pin_access
set reports $build_dir/reports
file mkdir $reports

# Take up the listed nets and hold every other trunk net
set handle [open $::env(TRUNK_NETS)]
set nets [lmap name [split [string trim [read $handle]] \n] {$block findNet $name}]
close $handle
if {"NULL" in $nets} { error "$::env(TRUNK_NETS) names a net that is not in the database" }
foreach net $nets { odb::dbWire_destroy [$net getWire] }
set held [hold_trunk_nets [lmap net [clock_trunk_nets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]

# Route the listed nets alone with only their own cells open
set_thread_count $route_threads
route_trunk_alone $nets $build_dir/route_clipped.guide $reports/route_trunk_again_drc.rpt
release_trunk_nets $held
set routed [lmap net [clock_trunk_nets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
set outside [lsort -unique [concat [trunk_nets_outside $routed] [trunk_nets_in_markers $reports/route_trunk_again_drc.rpt $routed]]]
write_db $build_dir/route_trunk_again.odb
puts "Trunk round written: [llength $outside] nets outside their own cells or in a marker between nets: [join [lmap net $outside {$net getName}]]"
