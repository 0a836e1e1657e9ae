# Common flow steps

source flow/settings.tcl
set_thread_count $threads

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file $cell_lefs { read_lef $file }
  foreach file $macro_lefs { read_lef $file }
}

# The kit's libraries carry timing groups on output ports, which the timer ignores.
suppress_message STA 1212

# Cell libraries go first, so that the session keeps their ps and fF units.
proc read_libraries {corner_list} {
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
      foreach file [concat [cell_libraries $corner] [macro_libraries $corner]] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [concat [cell_libraries $corner_list] [macro_libraries $corner_list]] {
      read_liberty $file
    }
  }
}

proc read_flow_constraints {} {
  global level repair_dont_use
  read_sdc constraints/${level}_func.sdc
  set_dont_use [get_lib_cells $repair_dont_use]
}

proc load_stage {stage {corner_list SS}} {
  global build_dir platform_dir
  read_libraries $corner_list
  read_db $build_dir/$stage.odb
  read_flow_constraints
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "Wrote $build_dir/$stage.odb"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

# Spread pins evenly along part of an edge, on the tracks of the layer across that edge
proc place_pin_row {names edge from to} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {0.012 + 0.048 * round(($from + ($index + 0.5) * $step - 0.012) / 0.048)}]
    # Centre each pin half its length inside the edge, so that the whole pin lies in the die
    switch $edge {
      south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along 0.096] -pin_size {0.024 0.192} }
      north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} }
      west { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0.096 $along] -pin_size {0.192 0.024} }
    }
    incr index
  }
}
