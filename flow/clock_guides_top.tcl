# Top clock net guides
#
# The global router holds to its clock layers only the nets that clock no register, and the
# engines' timing view makes their clock pin a register clock. So the nets from the clock pin to
# the engines are routed alone here, on the clock layers as their signal range, in a session of
# their own with every other net set aside, and their guides replace those of the signal pass.

source flow/common.tcl
load_stage global_route SS
source flow/rules.tcl
set block [ord::get_db_block]

# Set every other signal net aside: the router skips special nets
set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
set aside 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $trunk_names} continue
  $net setSpecial
  incr aside
}
puts "Routing [llength $trunk_names] clock nets alone, $aside nets set aside"

lassign $clock_layers($level) clock_bottom clock_top
set_routing_layers -signal $clock_bottom-$clock_top -clock $clock_bottom-$clock_top
global_route -verbose
write_guides $build_dir/clock.guide

# Read a guide file into a dictionary from net name to its guide lines
proc read_guide_file {path} {
  set handle [open $path]
  set guides [dict create]
  set net ""
  set lines {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$net eq ""} {
      set net $line
    } elseif {$line eq "("} {
      set lines {}
    } elseif {$line eq ")"} {
      dict set guides $net $lines
      set net ""
    } else {
      lappend lines $line
    }
  }
  close $handle
  if {$net ne ""} { error "$path ends inside the guides of $net" }
  return $guides
}

# Merge: the signal pass's guides with those of the clock nets replaced
set signal [read_guide_file $build_dir/signal.guide]
set clock [read_guide_file $build_dir/clock.guide]
set missing {}
foreach name $trunk_names {
  if {![dict exists $clock $name]} { lappend missing $name }
}
if {[llength $missing] > 0} { error "no clock-layer guides for [join $missing {, }]" }
set handle [open $build_dir/route.guide w]
dict for {name lines} $signal {
  if {$name in $trunk_names} { set lines [dict get $clock $name] }
  puts $handle $name
  puts $handle "("
  foreach line $lines { puts $handle $line }
  puts $handle ")"
}
close $handle
puts "Wrote $build_dir/route.guide: [dict size $signal] nets, [llength $trunk_names] on $clock_bottom and $clock_top"
