# Vt swap ECO on the routed database

source flow/common.tcl

# Stage settings
set eco_setup_margin 5

load_stage eco {SS FF}
source flow/rules.tcl
set block [ord::get_db_block]

# Worst and total slack of each check at each corner
proc report_slack {label} {
  foreach {corner side} {SS max FF max SS min FF min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts [format "%-10s %-6s %-3s WNS %9.1f ps  TNS %11.1f ps" $label $check $corner $worst $total]
  }
}

# Read the parasitics of the ECO's routes
if {![file readable $build_dir/eco.spef]} { error "no $build_dir/eco.spef from the ECO" }
foreach corner {SS FF} { read_spef -corner $corner $build_dir/eco.spef }

# Read the constraints for the built tree once the parasitics are in, as the ECO does
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack before

# Repair setup by Vt swaps alone, which keep every cell's footprint and pins, so no wire changes.
# The ECO routes every net again, and on the engine the new routes took the setup that its
# repair had left at +6.8 ps to -10.8 ps at SS.
proc footprint {master} { regsub {_ASAP7_75t_(SL|L|R)$} $master {} }
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_size_down
global_route -end_incremental

# Check that every change kept its cell's footprint, and list the swaps
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "the Vt swap added $name" }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[footprint $old] ne [footprint $new]} { error "$name changed from $old to $new, another footprint" }
  puts "Swapped $name: $old to $new"
  lappend swaps [list $name $new]
}
if {[llength [$block getInsts]] != [dict size $masters]} { error "the Vt swap removed cells" }
puts "Vt swaps: [llength $swaps]"
report_slack after
report_checks -path_delay max -scenes SS -format end -group_path_count 5
report_checks -path_delay min -scenes FF -format end -group_path_count 5

# Apply the swaps to the ECO database in a session of its own. In this one the global router's
# incremental mode took the wires off every net of a swapped cell (18 nets for four swaps).
set handle [open $build_dir/eco_vt_swaps.txt w]
foreach swap $swaps { puts $handle $swap }
close $handle
set ::env(SWAPS) $build_dir/eco_vt_swaps.txt
puts [exec openroad -no_init -exit flow/eco_vt_apply.tcl 2>@1]
