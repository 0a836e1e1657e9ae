# Cell mirroring session

source flow/common.tcl
read_db $::env(MIRROR_DATABASE)
set block [ord::get_db_block]

# Mirror, then list every cell whose orientation changed
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getOrient] }
optimize_mirroring
set handle [open $::env(MIRROR_OUTPUT) w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} { puts $handle [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]] }
}
close $handle
