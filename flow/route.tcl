# Routing

source flow/common.tcl

# Stage settings
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set route_threads 8

load_stage global_route {SS FF}
source flow/rules.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

lassign $signal_layers($level) bottom_layer top_layer
read_guides $build_dir/route.guide

# Route in detail, on more threads than the other stages because it takes most of the time
set_thread_count $route_threads
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas
# The kit's technology view has no antenna rules, so this check has nothing to count.
check_antennas -report_file $reports/antenna.rpt

# Fill the rows and connect the supplies of the fill
filler_placement $fill_cells
global_connect

save_stage route
write_def $build_dir/route.def
puts "Wrote $build_dir/route.def"
