# Routing

source flow/common.tcl

# Stage settings
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set route_threads 8

load_stage global_route {SS FF}
source flow/rules.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

read_guides $build_dir/route.guide

# Route in detail, on more threads than the other stages because it takes most of the time
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Keep the routes before the fill, so that a failure there costs no routing
save_stage route_unfilled

# Check antennas
# The kit's technology view has no antenna rules, so this check has nothing to count.
check_antennas -report_file $reports/antenna.rpt

# Fill the rows with each flavour's filler, since the rows take the implant of their cells, and connect the supplies
filler_placement $fill_cells
global_connect

save_stage route
write_def $build_dir/route.def
puts "Wrote $build_dir/route.def"
