# Top clock tree balancing

# At the top the scan pipeline stages are plain flops, not scan flops, and are registers all the
# same: the closure build's global routes had them up to 604 ps late at SS, against 472 ps for the
# earliest register, since the far-leaf step and the balance skipped them. This replaces the
# engine's test of the same name, which sees scan flops only.
proc is_flop {master_name} {
  return [expr {[string match SDFH* $master_name] || [string match DFFHQN* $master_name]}]
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[is_flop [$master getName]] || ([$master isBlock] && [$master getName] ne "lzm_engine")}]
}

# Delay the subtree below each of some clock pins until its latest branch meets the target, level
# by level from the top, so that a delay shared by a subtree stands once above it
proc balance_subtrees {pins target tolerance max_stages} {
  set inserted 0
  while {[llength $pins]} {
    set subtrees {}
    set below {}
    foreach pin $pins {
      set inst [$pin getInst]
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      set net [[$inst findITerm $output] getNet]
      if {$net eq "NULL"} continue
      set latest {}
      set latest_mean -inf
      foreach branch [clock_branches $net] {
        set mean [mean_arrival [lindex $branch 1]]
        if {$mean > $latest_mean} {
          set latest_mean $mean
          set latest [lindex $branch 1]
        }
      }
      if {![llength $latest]} continue
      lappend subtrees [list [list $pin] $latest]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { lappend below $iterm }
      }
    }
    if {[llength $subtrees]} { incr inserted [balance_branches $subtrees $target $tolerance $max_stages] }
    set pins $below
  }
  return $inserted
}

# Take out clock buffers left driving nothing, so that no walk of the tree meets an unconnected net
proc remove_idle_clock_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
  return $removed
}
