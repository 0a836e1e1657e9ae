# Routing

source flow/common.tcl

# Stage settings
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set route_threads 8

load_stage route_trunk {SS FF}
source flow/rules.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# Hold the trunk nets, which flow/route_trunk.tcl routed alone, while every other net is routed
source flow/trunk_guides.tcl
source flow/trunk_route.tcl
clear_pin_access
set held [hold_trunk_nets [lmap net [clock_trunk_nets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]

# Route the other nets in detail, on more threads than the other stages because it takes most of the time
set_thread_count $route_threads
read_guides $build_dir/route_clipped.guide
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
release_trunk_nets $held

# Keep the routes before the fill, so that a failure there costs no routing
save_stage route_unfilled

# Count the trunk clock segments off the clock layers, with the rule check on the saved routes
set env(DATABASE) $build_dir/route_unfilled.odb
unset -nocomplain env(CASE) env(PLACED_ONLY)
catch {exec openroad -no_init -exit scripts/check_rules.tcl 2>@1} check_output
unset env(DATABASE)
set rule_lines [lsearch -all -inline -regexp [split $check_output \n] {^(Clock net |  (clock nets on|pin access below|\(a\) clock layers) )}]
if {![llength $rule_lines]} {
  puts "Rule check gave no count of rule (a):"
  puts [join [lrange [split $check_output \n] end-10 end] \n]
}
foreach line $rule_lines { puts "Rule check: [string trim $line]" }

# Check antennas
# The kit's technology view has no antenna rules, so this check has nothing to count.
check_antennas -report_file $reports/antenna.rpt

# Fill the rows with each flavour's filler, since the rows take the implant of their cells, and connect the supplies
filler_placement $fill_cells
global_connect

save_stage route
write_def $build_dir/route.def
puts "Wrote $build_dir/route.def"
