# ==============================================================
# modes.tcl   Powerdown and shift modes beside func
# ==============================================================

# Repairs and reports time the powerdown and shift modes beside func, at
# every corner of the flow, because hold repaired in func mode alone left
# a powerdown miss that only sign-off found (whole run S3).
#
# The port budgets take a reference register near the mean clock arrival
# over every scene that is defined when a mode's constraints are read.
# The powerdown constraints are therefore read while no other mode has
# clocks, or the reference could be a PD_SW register, whose clock stops
# in that mode. The func mode, emptied first, is read last. The wires are
# estimated by the given command before any mode is read.
proc time_every_mode {func_sdc estimate} {
  set constraint_dir [file dirname $func_sdc]
  set_mode func
  foreach mode {powerdown shift} {
    set_mode $mode
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  {*}$estimate
  foreach mode {powerdown shift func} {
    set_mode $mode
    if {$mode eq "func"} {
      read_sdc $func_sdc
    } else {
      read_sdc [file join $constraint_dir medano_xcd.$mode.sdc]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}

proc report_every_scene {tag} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%s: %-16s setup %8.3f ns  hold %8.3f ns" $tag $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}
