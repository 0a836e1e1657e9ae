# Top supply drop

source scripts/check_common.tcl

run_check check_top_drop {
  source flow/common.tcl
  set supply 0.7
  set limit_pct 2.5
  set piece_length 25.0
  set out build/checks/top_drop
  file mkdir $out

  # Read a library of the kit's units without cells, then the database
  # analyze_power_grid adds the timer's own power of every cell with a Liberty view to the power
  # set below, at default activity and without clocks. With the cell libraries read, the cells of
  # the placed top drew 1.5 A that the check never gave them, most of it under the input pins.
  set units_lib $out/units.lib
  set handle [open $units_lib w]
  puts $handle "library (check_top_drop_units) {"
  puts $handle "  capacitive_load_unit (1, ff);"
  puts $handle "  current_unit : \"1mA\";"
  puts $handle "  leakage_power_unit : \"1pW\";"
  puts $handle "  pulling_resistance_unit : \"1kohm\";"
  puts $handle "  time_unit : \"1ps\";"
  puts $handle "  voltage_unit : \"1V\";"
  puts $handle "}"
  close $handle
  read_liberty $units_lib
  set block [open_check_database]
  if {[llength [get_lib_cells -quiet *]]} { error "the session holds Liberty cells, whose own power the analysis would add" }
  if {$level ne "lzm_top"} { error "$database holds $level, the check is for lzm_top" }
  set tech [ord::get_db_tech]

  # Read the bump sources of each rail
  set bump_file signoff/lzm_top.bumps.toml
  if {![file readable $bump_file]} { error "no bump sources $bump_file" }
  set handle [open $bump_file]
  set text [read $handle]
  close $handle
  foreach net {VDD VSS} {
    if {![regexp "\nsources\\.$net = \\\[(.*?)\n\\\]" $text -> body]} { error "$bump_file has no sources.$net" }
    set points [regexp -all -inline {\["(M[0-9])", ([0-9.]+), ([0-9.]+)\]} $body]
    dict set sources $net [lmap {- layer x y} $points {list $layer $x $y}]
  }

  apply_case

  # Use the kit's resistances as signoff states them. The platform gives M8, M9 and V9 none,
  # so they get the M7 figure of 0.401 ohm a square and the V8 figure, as signoff does.
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 1.0025E-02 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 1.0025E-02 -capacitance 1e-10
  set_layer_rc -via V9 -resistance 6.3E-03
  set resistances {}
  foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set ohms [[$tech findLayer $name] getResistance]
    if {$ohms <= 0} { error "layer $name has no resistance" }
    lappend resistances [format "%s %.3f" $name $ohms]
  }
  puts "Sheet resistance (ohm a square): [join $resistances {, }]"

  # Check that every source lies on an M9 strap of its rail
  set units [$tech getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set handle [open $out/$net.vsrc w]
    set off 0
    foreach point [dict get $sources $net] {
      lassign $point layer x y
      set px [expr {round($x * $units)}]
      set py [expr {round($y * $units)}]
      set found [expr {$layer eq "M9"}]
      if {$found} {
        set found 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set found 1; break }
        }
      }
      if {!$found} { incr off }
      puts $handle "$x, $y, 2.0, [expr {$net eq "VDD" ? $supply : 0.0}]"
    }
    close $handle
    set count [llength [dict get $sources $net]]
    set columns [llength [lsort -unique [lmap point [dict get $sources $net] {lindex $point 1}]]]
    puts "$net: $count source points on $columns M9 straps"
    if {$count == 0} { error "no sources for $net" }
    if {$off} { error "$off of $count $net sources lie on no M9 strap of $net" }
  }

  # Take the engine's power from its own run, or from ENGINE_MW for a study
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzm_engine"} { lappend engines $inst }
  }
  set engine_names [lmap engine $engines {$engine getName}]
  if {[llength $engines] != 4} { error "[llength $engines] engine instances, expected 4" }
  set engine_report build/signoff/lzm_engine/report.json
  if {[info exists env(ENGINE_MW)] && $env(ENGINE_MW) ne ""} {
    set engine_mw $env(ENGINE_MW)
    if {![string is double -strict $engine_mw] || $engine_mw <= 0} { error "ENGINE_MW=$engine_mw is not a power in mW" }
    puts "Engine power: ENGINE_MW=$engine_mw used in place of $engine_report"
  } else {
    if {![file readable $engine_report]} { error "no engine power: $engine_report is missing and ENGINE_MW is not set" }
    set handle [open $engine_report]
    set report [read $handle]
    close $handle
    if {![regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $report -> engine_mw]} { error "$engine_report has no figure power_mw" }
    puts "Engine power: $engine_mw mW from $engine_report"
  }

  # Take every other instance's power from the top's own signoff run. A database before the
  # final one has no such run, so its cells draw nothing.
  set power_file build/signoff/lzm_top/power/instances.tsv
  set cell_power [dict create]
  set cell_mw 0.0
  if {$stage eq "final"} {
    if {![file readable $power_file]} { error "no instance power: $power_file is missing" }
    set handle [open $power_file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set header [split [lindex $lines 0] "\t"]
    set name_column [lsearch -nocase -regexp $header {^(instance|inst|name)$}]
    set power_column [lsearch -nocase -regexp $header {^total}]
    if {$power_column < 0} { set power_column [lsearch -nocase -regexp $header {^power}] }
    if {$name_column < 0 || $power_column < 0} { error "$power_file has no instance or total power column in its header: [join $header {, }]" }
    set power_label [lindex $header $power_column]
    if {[regexp -nocase {mw} $power_label]} {
      set scale 1.0
    } elseif {[regexp -nocase {(^|[_( ])w\)?$} $power_label]} {
      set scale 1000.0
    } else {
      error "$power_file gives no unit for its column $power_label"
    }
    set by_name [dict create]
    foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
    set inside 0
    set unknown {}
    foreach line [lrange $lines 1 end] {
      set fields [split $line "\t"]
      set name [string map {\\ {}} [lindex $fields $name_column]]
      set mw [expr {[lindex $fields $power_column] * $scale}]
      if {![dict exists $by_name $name]} {
        if {[lindex [split $name ./] 0] in $engine_names} {
          incr inside
        } else {
          lappend unknown $name
        }
        continue
      }
      set inst [dict get $by_name $name]
      if {[[$inst getMaster] getName] eq "lzm_engine"} continue
      dict set cell_power [$inst getName] $mw
      set cell_mw [expr {$cell_mw + $mw}]
    }
    if {$inside} { puts "Left $inside rows inside the engines to the engine's own run" }
    if {[llength $unknown]} { error "[llength $unknown] instances of $power_file are not in $database, first [lindex $unknown 0]" }
    puts [format "Cell power: %.2f mW over %d instances from %s" $cell_mw [dict size $cell_power] $power_file]
  } elseif {[info exists env(CELL_MW)] && $env(CELL_MW) ne ""} {
    # Spread a study's cell power evenly over the cells with signal pins
    if {![string is double -strict $env(CELL_MW)] || $env(CELL_MW) <= 0} { error "CELL_MW=$env(CELL_MW) is not a power in mW" }
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore]} continue
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { lappend cells [$inst getName]; break }
      }
    }
    if {[llength $cells] == 0} { error "CELL_MW is set, but $database holds no standard cells" }
    set each [expr {$env(CELL_MW) / [llength $cells]}]
    foreach name $cells { dict set cell_power $name $each }
    set cell_mw $env(CELL_MW)
    puts [format "Cell power: CELL_MW=%s spread over %d cells, %.3f uW each" $env(CELL_MW) [llength $cells] [expr {1000.0 * $each}]]
  } else {
    puts "Cell power: none, since a $stage database has no signoff power run"
  }
  foreach engine $engine_names { dict set cell_power $engine $engine_mw }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set mw [expr {[dict exists $cell_power $name] ? [dict get $cell_power $name] : 0.0}]
    set_pdnsim_inst_power -inst $name -power [expr {$mw / 1000.0}]
  }

  # Write the engine abstract with each supply pin cut into pieces of at most 25 um of the same
  # metal. The analysis ties an instance's current to the middle of each of its pin shapes, so the
  # pieces spread the engine's current along its pins, close to the even feed over the boundary
  # that the engine's own sign-off assumes.
  set engine_lef [lsearch -inline $macro_lefs */lzm_engine.lef]
  if {![file readable $engine_lef]} { error "no engine abstract $engine_lef" }
  set handle [open $engine_lef]
  set lef [split [read $handle] "\n"]
  close $handle
  set fed_lef $out/lzm_engine_fed.lef
  set handle [open $fed_lef w]
  set pin ""
  set rectangles 0
  set pieces 0
  foreach line $lef {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^MACRO lzm_engine\s*$} $line] || [regexp {^END lzm_engine\s*$} $line]} {
      puts $handle "$line\_fed"
      continue
    }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      incr rectangles
      set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
      set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
      set count [expr {int(ceil($length / $piece_length - 1e-9))}]
      for {set index 0} {$index < $count} {incr index} {
        set from [expr {($along_x ? $x0 : $y0) + $length * $index / $count}]
        set to [expr {($along_x ? $x0 : $y0) + $length * ($index + 1) / $count}]
        # Snap the cuts to the database grid, so that the pieces abut exactly
        set from [expr {round($from * $units) / double($units)}]
        set to [expr {round($to * $units) / double($units)}]
        if {$along_x} {
          puts $handle [format "%sRECT %.3f %s %.3f %s ;" $indent $from $y0 $to $y1]
        } else {
          puts $handle [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $from $x1 $to]
        }
        incr pieces
      }
      continue
    }
    puts $handle $line
  }
  close $handle
  if {$rectangles == 0} { error "$engine_lef draws no VDD or VSS rectangle" }

  # Check that the abstract is the one of the engines in the database
  set master [[lindex $engines 0] getMaster]
  set drawn 0
  foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] { incr drawn [llength [$mpin getGeometry]] }
  }
  if {$drawn != $rectangles} { error "$engine_lef draws $rectangles supply rectangles, the engines in $database $drawn" }
  read_lef $fed_lef
  set fed [[ord::get_db] findMaster lzm_engine_fed]
  if {$fed eq "NULL"} { error "$fed_lef gave no master lzm_engine_fed" }
  if {[$fed getWidth] != [$master getWidth] || [$fed getHeight] != [$master getHeight]} {
    error "$engine_lef is not the size of the engines in $database"
  }
  foreach engine $engines {
    if {![$engine swapMaster $fed]} { error "cannot give [$engine getName] the abstract $fed_lef" }
  }
  puts "Engine abstract: $rectangles supply rectangles of $engine_lef cut into $pieces pieces in $fed_lef"

  # Solve each rail
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set rows {}
  set failures {}
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -allow_reuse

    # Find the worst terminal of an instance that draws current. With sinks alone, no node of a
    # resistive network can drop more than the worst sink, so a terminal without load that reads
    # over 0.01 mV more shows a current that the check did not set, and fails the check.
    set handle [open $out/$net.voltage.csv]
    gets $handle
    set worst -1.0
    set where ""
    set engine_worst -1.0
    set engine_where ""
    set unloaded {}
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] name terminal layer x y volts
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {![dict exists $cell_power $name] || [dict get $cell_power $name] <= 0} {
        lappend unloaded [list $drop $name $x $y]
        continue
      }
      if {$drop > $worst} {
        set worst $drop
        set where [format "%s (%.3f, %.3f)" $name $x $y]
      }
      if {$name in $engine_names && $drop > $engine_worst} {
        set engine_worst $drop
        set engine_where $name
      }
    }
    close $handle
    if {$worst < 0} { error "$out/$net.voltage.csv holds no terminal of an instance with power" }
    set worst_mv [expr {1000.0 * $worst}]
    set worst_pct [expr {100.0 * $worst / $supply}]
    lappend rows [list "$net worst drop" [format "%.2f mV" $worst_mv] [format "%.2f%% at %s" $worst_pct $where]]
    lappend rows [list "$net worst engine" [format "%.2f mV" [expr {1000.0 * $engine_worst}]] \
      [format "%.2f%% at %s" [expr {100.0 * $engine_worst / $supply}] $engine_where]]
    set over {}
    foreach item $unloaded {
      if {[lindex $item 0] > $worst + 1e-5} { lappend over $item }
    }
    set over [lsort -real -decreasing -index 0 $over]
    if {[llength $over]} {
      lassign [lindex $over 0] drop name x y
      lappend rows [list "$net unloaded over the worst" [llength $over] [format "of %d terminals" [llength $unloaded]]]
      lappend failures [format "%s: %d terminals without load read more than the worst load, up to %.2f mV at %s (%.3f, %.3f)" \
        $net [llength $over] [expr {1000.0 * $drop}] $name $x $y]
    }
    if {$worst_pct > $limit_pct} {
      lappend failures [format "%s drop %.2f mV (%.2f%%) at %s, limit %.1f%% of %.1f V" $net $worst_mv $worst_pct $where $limit_pct $supply]
    }
  }
  finish_check $rows $failures
}
