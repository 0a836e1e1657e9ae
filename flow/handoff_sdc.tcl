# Hand-off constraints of one mode and corner

source flow/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_libraries $corner
read_db $build_dir/final.odb

# Read the mode's constraints after the clock tree, so that each port delay counts from a
# register clock pin near the clock's mean arrival. The parasitics are read before them too,
# so that the register is picked on the routed tree, and again after them, which times the
# loads that they set.
set spef $build_dir/final_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Write the session's constraints as they stand
close [file tempfile referenced .sdc]
write_sdc -no_timestamp $referenced
set channel [open $referenced]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $referenced

# Replace each reference pin by its clock arrival. The timer counts a -max delay from the pin's
# late arrival and a -min delay from its early one, with no reconvergence credit, so these
# numbers time every port path exactly as the reference pin does.
set resolved {}
set count 0
foreach line $lines {
  if {![string match *-reference_pin* $line]} {
    lappend resolved $line
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*)$} $line -> direction delay options pin ports]} {
    error "handoff_sdc: no port delay in '$line'"
  }
  if {[string match *-clock_fall* $options]} { error "handoff_sdc: a falling clock edge in '$line'" }
  regexp {\[get_clocks \{(\S+)\}\]} $options -> clock

  # Split a delay without -max or -min into one of each
  set sides [regexp -all -inline -- {-(?:max|min)\M} $options]
  set options [regsub -all -- { -(?:max|min)\M} $options ""]
  if {![llength $sides]} { set sides {-max -min} }
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival[string map {- _} $side]_rise]
    if {$arrival eq ""} { error "handoff_sdc: no clock arrival at $pin" }
    dict set references $clock $pin $side $arrival
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend resolved [format "set_%s_delay %.4f %s %s %s" $direction $value $options $side $ports]
    incr count
  }
}
if {!$count} { error "handoff_sdc: no port delay with a reference pin in constraints/${level}_$mode.sdc" }

# Name the arrivals in the file's header
set output $build_dir/final_${mode}_$corner.sdc
set channel [open $output w]
puts $channel "# $level $mode constraints at $corner"
puts $channel "# Port delays count from the clock edge at the clock port. Each budget counts from the clock"
puts $channel "# arrival at the register below (ps), late for -max and early for -min, which is added to an"
puts $channel "# input delay and taken from an output delay."
dict for {clock pins} $references {
  dict for {pin arrivals} $pins {
    puts $channel [format "#   %-10s %s late %.1f early %.1f" $clock $pin [dict get $arrivals -max] [dict get $arrivals -min]]
    puts [format "%s: reference %s, late %.1f ps, early %.1f ps, mean of the registers %.1f ps" \
      $clock $pin [dict get $arrivals -max] [dict get $arrivals -min] [mean_clock_arrival $clock]]
  }
}
puts $channel [join $resolved \n]
close $channel
puts "Wrote $output with $count port delays resolved"
