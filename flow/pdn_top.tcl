# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps in the bands, then the M8 and M9 mesh over the whole outline
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# Lay M7 straps one track wide, ground on tracks 4n+3 and power on 4n+1, so that tracks 4n stay
# free for chip routing. The first strap's centre lies at the core edge plus the offset.
set database_units [[ord::get_db_tech] getDbUnitsPerMicron]
set m7_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set track_x [$m7_tracks getGridX]
proc m7_offset {left} {
  global track_x database_units
  set index 0
  while {[lindex $track_x $index] < $left || $index % 4 != 3} { incr index }
  return [expr {([lindex $track_x $index] - $left) / double($database_units)}]
}
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.096 -pitch 2.56 \
  -offset [m7_offset [[[ord::get_db_block] getCoreArea] xMin]] -starts_with GROUND

# Lay M8 straps 1.5 um wide every 2 um (the layer allows 2 um at most), and M9 straps as wide
# as the bump pads
# The offset keeps every M8 strap clear of the core's top and bottom edges, where the M7 straps
# end: a via to an M8 strap across an edge leaves M7 no enclosure beyond it (V7.M7.EN.1).
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 0.5 -pitch 4.0 -offset 0.15
add_pdn_stripe -grid core -layer M9 -width 16.0 -spacing 9.0 -pitch 50.0 -offset 2.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lay M7 straps on tracks 4n+1 and 4n+3 over each engine and join its M6 supply pins to them
# An engine's supply current enters at its M6 straps, which spread it along only a few um, so the
# drop at an engine falls with the number of M7 straps that cross its pins. Elsewhere the straps
# stay 2.56 um apart, since a clock wire with double spacing fits on no M7 track between dense
# straps. The engines stand a multiple of four tracks apart, so one offset serves all four.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells lzm_engine
set engine [lindex [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "lzm_engine" ? $inst : [continue]}
}] 0]
add_pdn_stripe -grid engines -layer M7 -width 0.032 -spacing 0.096 -pitch 0.256 \
  -offset [m7_offset [[$engine getBBox] xMin]] -starts_with GROUND
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}

# Join the staging register files' M4 stripes by M5 straps over each macro
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_64x64
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
