# ============================================================================
# stage.tcl : stage start, save and restore
# ============================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set threads    $::env(THREADS)

# Thread count
# Placement repeats exactly only at a fixed count, so it is pinned by make.
set_thread_count $threads
set stage_start [clock milliseconds]

# Level settings
source flow/$level/setup.tcl

# Views of one corner, for a session that starts from a database
proc read_views {corner} {
  global macro_masters block_libs
  read_platform_libs $corner $macro_masters
  foreach lib [dict get $block_libs $corner] {
    read_liberty $lib
  }
}

# Constraints of one mode
# The port budgets count from the mean clock arrival of the registers, by
# the sign-off helper's at_mean_arrival.
proc read_constraints {mode} {
  global design
  if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
  }
  read_sdc constraints/${design}_${mode}.sdc
}

proc restore_stage {name} {
  global build_dir
  read_views SS
  read_db $build_dir/$name.odb
  set_wire_models
  read_constraints func
}

# Database and run time of a stage
proc save_stage {name} {
  global build_dir stage_start
  write_db $build_dir/$name.odb
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set channel [open $build_dir/$name.time w]
  puts $channel [format "%s %.1f s" $name $seconds]
  close $channel
}

# Report file of a stage
proc report_file {name} {
  global build_dir
  file mkdir $build_dir/reports
  return $build_dir/reports/$name
}
