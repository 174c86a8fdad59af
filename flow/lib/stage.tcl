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
# A revision's stage may read patched copies from SDC_DIR.
proc read_constraints {mode} {
  global design
  if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
  }
  set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
  read_sdc $sdc_dir/${design}_${mode}.sdc
}

# Test inputs free for electrical repair
# The modes hold scan_en and test_mode by case analysis, and repair skips a
# constant net: held, scan_en drove about 7,450 scan-enable pins a level
# unbuffered. They are freed for repair_design only and held again after
# it, since setup repair would otherwise work on scan-enable paths that no
# mode times. Shift paths get hold repair in the shift mode.
proc free_test_inputs {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc hold_test_inputs {mode} {
  set value [dict get {func 0 shift 1} $mode]
  set_case_analysis $value [get_ports {scan_en test_mode}]
}

# A buffer at each test input's pin
# Repair does not buffer a net that a port drives, so each test input
# first gets one buffer at its pin; repair then builds the tree behind it.
set test_input_buffer BUFx4_ASAP7_75t_L

proc buffer_test_inputs {} {
  global test_input_buffer
  set block [ord::get_db_block]
  foreach name {scan_en test_mode} {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set box [[$block findBTerm $name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net $name -buffer_cell $test_input_buffer \
      -buffer_name ${name}_pin_buffer -net_name ${name}_buffered -location [list $x $y]
  }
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
