# Cell mirroring in a session of its own

# Mirror cells for wire length in a new session that reads the legalized database, and take its
# orientations back into this one
# In a session that has repaired timing, optimize_mirroring moved one cell more or less from run
# to run on the same input (11,823 or 11,824 cells on the engine's tree stage, also with address
# randomization off), while new sessions on the saved database gave the same result every time.
# The cells that repair creates on several threads come out in another order in memory.
proc mirror_cells {stage} {
  global build_dir
  set block [ord::get_db_block]
  save_stage ${stage}_legal
  set orientations $build_dir/${stage}_mirrored.txt
  set ::env(MIRROR_DATABASE) $build_dir/${stage}_legal.odb
  set ::env(MIRROR_OUTPUT) $orientations
  puts [exec openroad -no_init -exit flow/mirror_session.tcl 2>@1]
  unset ::env(MIRROR_DATABASE) ::env(MIRROR_OUTPUT)
  set handle [open $orientations]
  set count 0
  while {[gets $handle line] >= 0} {
    lassign $line name orientation x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$orientations names $name, which is not in the database" }
    $inst setOrient $orientation
    $inst setLocation $x $y
    incr count
  }
  close $handle
  puts "Mirrored $count cells from a session of their own"
}
