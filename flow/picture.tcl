# Layout picture of a stage

source flow/common.tcl
set stage $::env(STAGE)
read_physical
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Show cells and signal wires without tracks, names and supplies
set options {}
foreach control {"Tracks/Pref" "Tracks/Non Pref" "Misc/Instances/Names" "Nets/Power" "Nets/Ground" "Misc/Scale bar"} {
  lappend options -display_option [list $control false]
}
file mkdir $build_dir/reports
set width [expr {[[$block getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / $image_width}] {*}$options $build_dir/reports/$stage.png
puts "Wrote $build_dir/reports/$stage.png"
