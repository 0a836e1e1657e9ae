# Flat timing across the hierarchy

source scripts/check_common.tcl
set ::env(LEVEL) lzm_top
source flow/settings.tcl

run_check check_flat_timing {
  set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : ""}]
  if {$corner ni {SS FF}} { error "CORNER must be SS or FF, one corner a session" }
  set test [expr {[info exists env(TEST)] && $env(TEST) eq "1"}]

  # Pick the netlists and parasitics
  if {$test} {
    set netlist_dir [expr {[info exists env(TEST_NETLISTS)] ? $env(TEST_NETLISTS) : "build/signoffcfg/flat"}]
    set top_netlist $netlist_dir/lzm_top.v
    set engine_netlist $netlist_dir/lzm_engine.v
    puts "TEST run on stand-in netlists in $netlist_dir, without parasitics. Not a sign-off result."
    set ::check_name "check_flat_timing (TEST stand-in)"
  } else {
    set top_netlist [expr {[info exists env(TOP_NETLIST)] ? $env(TOP_NETLIST) : "build/lzm_top/final.v"}]
    set engine_netlist [expr {[info exists env(ENGINE_NETLIST)] ? $env(ENGINE_NETLIST) : "build/lzm_engine/final.v"}]
    set top_spef [expr {[info exists env(TOP_SPEF)] ? $env(TOP_SPEF) : "build/lzm_top/final_$corner.spef"}]
    set engine_spef [expr {[info exists env(ENGINE_SPEF)] ? $env(ENGINE_SPEF) : "build/lzm_engine/final_$corner.spef"}]
  }
  foreach file [list $top_netlist $engine_netlist] {
    if {![file readable $file]} { error "no netlist $file" }
  }
  if {!$test} {
    foreach file [list $top_spef $engine_spef] {
      if {![file readable $file]} { error "no parasitics $file" }
    }
  }

  # Read the corner's libraries, the register files' typical views among them
  puts "Corner $corner"
  suppress_msg 1212
  foreach file [concat [cell_libraries $corner] $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib] {
    read_liberty $file
  }

  # Link the top with each engine as its netlist, not its timing view
  puts "Reading $top_netlist and $engine_netlist"
  read_verilog $top_netlist
  read_verilog $engine_netlist
  link_design lzm_top

  # Check that every cell has Liberty, the kit's physical cells aside, and that every engine is linked
  set physical_cells {TAPCELL* FILLER* DECAP*}
  set missing {}
  set leaves 0
  set physical 0
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    if {[$inst liberty_cell] ne "NULL"} {
      incr leaves
      continue
    }
    set cell [get_property $inst ref_name]
    set matched 0
    foreach pattern $physical_cells {
      if {[string match $pattern $cell]} { set matched 1 }
    }
    if {$matched} {
      incr physical
    } else {
      lappend missing "[get_full_name $inst] ($cell)"
    }
  }
  if {[llength $missing]} { error "no Liberty for [llength $missing] instances: [join [lrange $missing 0 4] {, }]" }
  set engines {u_engine0 u_engine1 u_engine2 u_engine3}
  foreach engine $engines {
    set inst [get_cells -quiet $engine]
    if {[llength $inst] != 1 || ![get_property $inst is_hierarchical]} { error "$engine is not linked to the engine netlist" }
  }
  puts "Linked lzm_top with [llength $engines] engines: $leaves cells, $physical physical cells without Liberty"

  # Annotate the top, then each engine copy from the engine's own parasitics
  if {!$test} {
    read_spef $top_spef
    foreach engine $engines {
      read_spef -path $engine $engine_spef
    }
    sta::with_output_to_variable report { report_parasitic_annotation }
    puts $report
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      error "report_parasitic_annotation gave no count"
    }
    if {$unannotated + $partial > 0} {
      # A driver whose net has no load, such as a dummy clock load or an unread input, has no
      # wire to extract and nothing to time, so it is counted apart. Every other driver without
      # parasitics fails the check.
      sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
      set section ""
      set missing {}
      set loadless 0
      foreach line [split $listing \n] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[regexp {^Found \d+ (partially unannotated|unannotated) drivers} $name -> section]} continue
        if {$section eq ""} { error "unparsed line '$name' in the annotation report" }
        set pattern [string map {[ \[ ] \]} $name]
        set object [get_pins -quiet $pattern]
        if {[llength $object] == 1} {
          set net [get_nets -quiet -of_objects $object]
        } elseif {[llength [get_ports -quiet $pattern]] == 1} {
          # A port's net has the port's name at the top
          set net [get_nets -quiet $pattern]
        } else {
          error "driver '$name' of the annotation report is not one pin or port"
        }
        set loads 0
        if {[llength $net] == 1} {
          foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] in {input inout}} { incr loads }
          }
          foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] in {output inout}} { incr loads }
          }
        }
        if {$section eq "unannotated" && $loads == 0} {
          incr loadless
        } else {
          lappend missing $name
          # The check has failed by then; the rest need not be sorted
          if {[llength $missing] >= 100} break
        }
      }
      puts "Drivers without parasitics whose net has no load: $loadless"
      if {[llength $missing] > 0} {
        puts [join [lrange $missing 0 20] \n]
        error "[expr {[llength $missing] >= 100 ? "at least " : ""}][llength $missing] drivers have no parasitics or only some on a net with loads ($unannotated unannotated and $partial partial in all)"
      }
    }
  }

  # Read the top's functional constraints with the built tree
  set ::clock_tree_built 1
  read_sdc constraints/lzm_top_func.sdc
  # The engines' register files have a typical view only, so they get the derate of the engine's own constraints.
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
  set_propagated_clock [all_clocks]

  # Measure slack of both checks
  set rows {}
  set failures {}
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "%-5s %s WNS %9.1f ps  TNS %11.1f ps" $check $corner $worst $total]
    lappend rows [list "$check WNS / TNS $corner" [format "%.1f / %.1f" $worst $total] ps]
    if {$worst < 0} {
      lappend failures [format "%s slack %.1f ps at %s" $check $worst $corner]
      report_checks -path_delay $side -digits 1 -fields {slew cap}
    }
  }

  # Measure skew of each clock across both levels
  # Skew is the spread of the clock's late arrival over the clock pins of every register and
  # register file that it reaches, in both levels. report_clock_skew is not used: it counts the
  # clock gates' enable checks as skew, and its hold figure takes the CRPR off instead of crediting
  # it (-154.4 ps at SS on a register's own feedback path, whose launch and capture share the
  # whole tree).
  set skew_limit 100.0
  foreach clock [lsort [lmap object [all_clocks] {sta::get_name $object}]] {
    set earliest ""
    set latest ""
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
      if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
      incr count
    }
    if {$count == 0} { error "$clock reaches no register" }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "%s at %d clock pins: %.1f ps at %s, %.1f ps at %s, skew %.1f ps" $clock $count \
      [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $skew]
    lappend rows [list "skew $clock" [format %.1f $skew] ps]
    if {$skew > $skew_limit} {
      lappend failures [format "skew of %s %.1f ps over %.0f ps at %s" $clock $skew $skew_limit $corner]
    }
  }

  finish_check $rows $failures
}
