# Engine timing views against flat timing

source scripts/check_common.tcl
set ::env(LEVEL) lzm_top
source flow/settings.tcl
set script [info script]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

run_check compare_views {
  set corner [setting CORNER ""]
  if {$corner ni {SS FF}} { error "CORNER must be SS or FF, one corner a session" }
  set test [expr {[setting TEST 0] eq "1"}]
  set view [setting VIEW ""]
  set engines {u_engine0 u_engine1 u_engine2 u_engine3}

  # Pick the netlists, parasitics and the engine's timing view
  set top_netlist [setting TOP_NETLIST build/lzm_top/final.v]
  set top_spef [setting TOP_SPEF [expr {$test ? "" : "build/lzm_top/final_$corner.spef"}]]
  set engine_netlist [setting ENGINE_NETLIST build/lzm_engine/final.v]
  set engine_spef [setting ENGINE_SPEF build/lzm_engine/final_$corner.spef]
  set engine_view [setting ENGINE_VIEW build/lzm_engine/lzm_engine_$corner.lib]
  set inputs [list $top_netlist $engine_netlist $engine_spef $engine_view]
  if {!$test} { lappend inputs $top_spef }
  foreach file $inputs {
    if {![file readable $file]} { error "no input $file" }
  }

  if {$view eq ""} {
    if {$test} { puts "TEST run: top $top_netlist without parasitics. Not a sign-off result." }

    # Time each view in a session of its own, since one session links one design
    file mkdir build/checks/compare_views
    set results {}
    foreach view {block flat} {
      set log build/checks/compare_views/${corner}_$view.log
      puts "Timing the $view view at $corner, log $log"
      set ::env(VIEW) $view
      set status [catch {exec [info nameofexecutable] -no_splash -no_init -threads [setting THREADS $threads] -exit $script > $log 2>@1}]
      unset ::env(VIEW)
      set text [read [set channel [open $log]]]
      close $channel
      set verdict [lindex [split [string trimright $text] \n] end]
      if {$status || ![string match "PASS compare_views $view*" $verdict]} {
        error "the $view view ended with '$verdict', see $log"
      }
      foreach line [split $text \n] {
        if {[regexp {^GROUP (\S+) (\S+) (\S+) (.+)$} $line -> check slack endpoint group]} {
          dict set results [list $group $check] $view [list $slack $endpoint]
        } elseif {[regexp {^(Drivers|Mean arrival) } $line]} {
          puts "  $view: $line"
        }
      }
    }

    # Compare the worst slack of each path group and check, and through each kind of engine pin
    puts ""
    puts [format "  %-18s %-8s %12s %12s %12s" Group Check "Views (ps)" "Flat (ps)" "Flat - views"]
    set largest ""
    foreach key [lsort [dict keys $results]] {
      lassign $key group check
      set row [dict get $results $key]
      set block [expr {[dict exists $row block] ? [lindex [dict get $row block] 0] : "-"}]
      set flat [expr {[dict exists $row flat] ? [lindex [dict get $row flat] 0] : "-"}]
      set difference -
      if {$block ne "-" && $flat ne "-"} {
        set difference [format %.1f [expr {$flat - $block}]]
        if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $group $check $row] }
      }
      puts [format "  %-18s %-8s %12s %12s %12s" $group $check $block $flat $difference]
    }
    puts ""
    if {$largest eq ""} { error "no path group was timed in both views" }
    lassign $largest difference group check row
    puts "Worst $check endpoint of $group with the views: [lindex [dict get $row block] 1]"
    puts "Worst $check endpoint of $group flat:           [lindex [dict get $row flat] 1]"
    puts "compare_views $corner: largest difference $difference ps, $check of $group (flat less the views)"
    exit 0
  }

  # Read the corner's libraries, with the engine as its timing view or as its netlist
  puts "Corner $corner, $view view"
  suppress_msg 1212
  set libraries [concat [cell_libraries $corner] $lib_dir/fakeregfile_64x64.lib]
  if {$view eq "block"} {
    lappend libraries $engine_view
  } else {
    lappend libraries $lib_dir/fakeregfile_128x64.lib
  }
  foreach file $libraries { read_liberty $file }
  read_verilog $top_netlist
  if {$view eq "flat"} { read_verilog $engine_netlist }
  link_design lzm_top

  # Check that each engine is linked as the view asks
  foreach engine $engines {
    set inst [get_cells -quiet $engine]
    if {[llength $inst] != 1} { error "no instance $engine" }
    set hierarchical [get_property $inst is_hierarchical]
    if {$hierarchical != ($view eq "flat")} { error "$engine is linked as [expr {$hierarchical ? "a netlist" : "a timing view"}] in the $view view" }
  }

  # Annotate the top, and in the flat view each engine copy from the engine's own parasitics
  if {$top_spef ne ""} { read_spef $top_spef }
  if {$view eq "flat"} {
    foreach engine $engines { read_spef -path $engine $engine_spef }
  }

  # Count the drivers left without parasitics whose net has a load. Without the top's parasitics
  # only those inside the engines count, so the test's block view has none to count.
  set listing ""
  if {$top_spef ne "" || $view eq "flat"} {
    sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  }
  set section ""
  set loadless 0
  set missing {}
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Found \d+ (partially unannotated|unannotated) drivers} $name -> section]} continue
    if {$top_spef eq "" && ![string match u_engine* $name]} continue
    if {$top_spef eq "" && $section ne "unannotated"} continue
    set pattern [string map {[ \[ ] \]} $name]
    set pin [get_pins -quiet $pattern]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $pattern]}]
    set loads 0
    if {[llength $net] == 1 && $net ne "NULL"} {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] in {input inout}} { incr loads }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] in {output inout}} { incr loads }
      }
    }
    if {$section eq "unannotated" && $loads == 0} {
      incr loadless
    } else {
      lappend missing $name
    }
  }
  puts "Drivers without parasitics: [llength $missing] with loads, $loadless without"
  if {[llength $missing]} { error "[llength $missing] drivers with loads have no parasitics or only some, first [lindex $missing 0]" }

  # Read the top's functional constraints
  set ::clock_tree_built 1
  read_sdc constraints/lzm_top_func.sdc
  if {$view eq "flat"} {
    # The engines' register files have a typical view only, so they get the derate of the engine's own constraints.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
  }
  set_propagated_clock [all_clocks]

  # Print the mean clock arrival that the port budgets count from, which in the flat timing takes
  # in the engines' own registers
  foreach clock {clk axil_clk} {
    puts [format "Mean arrival of %s: %.1f ps" $clock [mean_clock_arrival $clock]]
  }

  # Group the paths of the ports apart from each clock's own, and in the flat view the paths
  # that start and end inside one engine, which the timing view leaves out
  set input_ports [all_inputs -no_clocks]
  set output_ports [all_outputs]
  group_path -name in2out -from $input_ports -to $output_ports
  group_path -name in2reg -from $input_ports
  group_path -name reg2out -to $output_ports
  if {$view eq "flat"} {
    set inside {}
    foreach cell [all_registers -cells] {
      if {[string match u_engine* [get_full_name $cell]]} { lappend inside $cell }
    }
    if {![llength $inside]} { error "no register found inside the engines" }
    group_path -name inside_engines -from $inside -to $inside
    puts "Registers inside the engines: [llength $inside]"
  }

  # Report the worst path of each group and check
  foreach side {max min} {
    set file build/checks/compare_views/${corner}_${view}_$side.rpt
    report_checks -path_delay $side -group_path_count 1 -format end -no_line_splits -digits 1 > $file
    set channel [open $file]
    set report [read $channel]
    close $channel
    set heading ""
    foreach line [split $report \n] {
      if {[regexp {^(?:max|min)_delay/(\S+) group (.+)$} $line -> check group]} {
        set heading [list $check $group]
      } elseif {$heading ne "" && [regexp {^(\S+) \(.*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack]} {
        lassign $heading check group
        puts "GROUP $check $slack $endpoint $group"
        set heading ""
      }
    }
  }

  # Report the worst path through each kind of engine pin, where the timing view stands in for
  # the engine's own paths
  set boundary {
    in_data {in_valid in_data* in_ahead* in_count* in_last}
    in_ready in_ready
    out_data {out_valid out_data* out_last}
    out_ready out_ready
    rst_n rst_n
    statistics {cfg_stat_clear stat_*}
    scan {scan_en scan_in* scan_out*}
  }
  foreach {name patterns} $boundary {
    set pins [get_pins [lmap pattern $patterns {string cat u_engine*/ $pattern}]]
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name [get_property $path_end endpoint]]] }
      }
      if {$worst ne ""} { puts [format "GROUP %s %.1f %s engine_%s" $check {*}$worst $name] }
    }
  }
  puts "PASS compare_views $view"
}
