# Parasitics of a routed stage
#
# Extraction drops the detailed router's patches from the database it runs on, so it runs in a
# session of its own that saves nothing, and the stages that need the parasitics read its SPEF.

source flow/common.tcl
set stage $::env(STAGE)
read_libraries SS
read_db $build_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
puts "Wrote $build_dir/$stage.spef"
