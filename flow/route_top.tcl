# Top routing

source flow/common.tcl

# Stage settings
set route_layer_adjustment 0.25
set route_setup_floor -45
set route_hold_floor 0
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_[dict get $vt_tags $vt] FILLERxp5_ASAP7_75t_[dict get $vt_tags $vt]
}

load_stage cts {SS FF}
source flow/rules.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# Worst and total slack of each check at each corner
proc report_slack {label} {
  foreach {corner side} {SS max FF max SS min FF min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts [format "%-10s %-6s %-3s WNS %9.1f ps  TNS %11.1f ps" $label $check $corner $worst $total]
  }
}

proc report_timing {label} {
  report_clock_skew -setup -scenes SS -digits 1
  report_clock_skew -hold -scenes FF -digits 1
  report_clock_latency -scenes SS -digits 1
  report_slack $label
  report_checks -path_delay max -scenes SS -format end -group_path_count 20
  report_checks -path_delay min -scenes FF -format end -group_path_count 20
  report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Route globally
lassign $signal_layers($level) bottom_layer top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_timing global

# Stop before detailed routing unless timing is nearly met
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
if {$setup_worst < $route_setup_floor || $hold_worst < $route_hold_floor} {
  error [format "Global route slack too low for detailed routing: setup %.1f ps at SS, hold %.1f ps at FF" \
    $setup_worst $hold_worst]
}

# Route the clock nets into the engines again on their own layers
# The router holds to its clock layers only the nets that clock no register, and the engines'
# timing view makes their clock pin a register clock, so these nets are given the clock layers
# as their signal range in a second pass that routes them alone. That pass keeps the other nets'
# guides.
lassign $clock_layers($level) clock_bottom clock_top
set trunk [clock_trunk_nets]
set_routing_layers -signal $clock_bottom-$clock_top -clock $clock_bottom-$clock_top
foreach net $trunk { grt::add_net_to_route $net }
global_route -verbose
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom-$clock_top
puts "Routed [llength $trunk] clock nets on $clock_bottom and $clock_top"

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas
# The kit's technology view has no antenna rules, so this check has nothing to count.
check_antennas -report_file $reports/antenna.rpt

# Fill the rows and connect the supplies of the fill
# Each flavour needs its own fill, since the fill carries its threshold implant.
filler_placement $fill_cells
global_connect

save_stage route

# Time on extracted parasitics
# Extraction drops the router's patches, so it runs on the saved database's copy in this session only.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_timing routed
