# ============================================================================
# handoff_views.tcl : hand-off views and timing reports of one level
# ============================================================================
#
# BUILD_DIR is the hand-off folder of a revision and level: it holds the
# copied final database and its SPEF of each corner, and takes what the
# session writes. Nothing is written into the flow's own build folders.
#
# HANDOFF_TASK=views, one corner a session (CORNER): the Liberty of the
# corner and, at SS, the abstract LEF as write_abstract_lef gives it (the
# make fragment holds the top's to its L). With several corners loaded,
# every view would take the slow corner's clock-to-output.
#
# HANDOFF_TASK=timing, one mode and corner a session (MODE, CORNER), as
# sign-off times them: the port budgets count from the register nearest
# the mean clock arrival at that corner. It writes the setup and hold
# reports and figures; at SS the mode's SDC with every budget resolved,
# and in the functional mode the clock report.
#
# SDC_DIR names the folder of the revision's constraints. For the top,
# LANE_DIR is the lane's hand-off folder of the same revision.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/$level/clock.tcl

set task $::env(HANDOFF_TASK)

# Paths per group in the reports: enough to show each group's worst
# endpoints without writing every path of the design
set report_group_paths 10
set report_digits      1

# read_constraints falls back to A0's constraints without SDC_DIR; a B0
# session must not
if {![info exists ::env(SDC_DIR)]} {
  error "handoff: SDC_DIR is not set"
}

proc require_files {paths} {
  foreach path $paths {
    if {![file exists $path]} {
      error "handoff: missing input $path"
    }
  }
}

# Constraints of one mode, with the input driving cell or without it
# write_timing_model counts the driving cell into every arc, so the
# Liberty is written from the SDC without it.
proc read_mode {mode with_drivers} {
  if {$with_drivers} {
    read_constraints $mode
    return
  }
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints $mode
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}

# The final layout at one corner, in one mode
# Parasitics, constraints, then the parasitics again. at_mean_arrival
# picks the register that the port budgets count from by the clock
# arrivals of the moment; without the SPEF it picks by unloaded wires (top
# run E: setup at SS +8.3 ps with the SDC read first, +25.8 ps in
# sign-off, which reads the SPEF first). A port load that the SDC sets
# after the SPEF is timed wrongly until the SPEF is read again (lane run E:
# clock-to-output arcs of its Liberty 18.9 ps slow at SS without the
# second read).
proc open_layout {corner mode with_drivers} {
  global build_dir
  require_files [list $build_dir/final.odb $build_dir/final_$corner.spef]
  read_views $corner
  read_db $build_dir/final.odb
  set_wire_models
  set ::clock_tree_built 1
  read_spef $build_dir/final_$corner.spef
  read_mode $mode $with_drivers
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Views: Liberty of one corner, abstract at SS
# ----------------------------------------------------------------------------

# make takes the Liberty as the session's product, so it is written last,
# under a temporary name until it is whole.
proc write_views {corner} {
  global build_dir design
  open_layout $corner func 0

  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.abstract.lef
  }
  set lib $build_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib.tmp
  file rename -force $lib.tmp $lib
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Register clock pins of one clock, out of the level's register list
proc clock_register_pins {clock_name clock_pins} {
  set wanted {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    dict set wanted [get_full_name $pin] 1
  }
  set found {}
  dict for {inst_name pin} $clock_pins {
    if {[dict exists $wanted $pin]} {
      dict set found $inst_name $pin
    }
  }
  return $found
}

# Lane clock pins at the top: each is hung to arrive the lane's own
# insertion ahead of the mean arrival at the top registers that drive the
# lane, so that both ends of each lane port see one edge.
proc write_lane_clock_rows {channel clock_pins} {
  global lane_insertion_ps
  set lanes {}
  foreach cell [get_cells -filter "ref_name == dle_lane" *] {
    lappend lanes [get_full_name $cell]
  }
  if {![llength $lanes]} {
    error "handoff: no dle_lane instance in the top"
  }
  puts $channel ""
  puts $channel "Lane clock pins, late arrival at SS (ps); lane insertion $lane_insertion_ps ps"
  puts $channel [format "  %-10s %5s %9s %8s %8s %8s %7s" \
    instance regs registers target arrival offset slew]
  foreach inst [lsort $lanes] {
    set arrivals {}
    foreach pin [driving_register_pins $inst $clock_pins] {
      lappend arrivals [clock_arrival_ps $pin]
    }
    set registers_ps [mean $arrivals]
    set target_ps [expr {$registers_ps - $lane_insertion_ps}]
    set arrival [clock_arrival_ps $inst/core_clk]
    set slew [get_property [get_pins $inst/core_clk] slew_max]
    puts $channel [format "  %-10s %5d %9.1f %8.1f %8.1f %8.1f %7.1f" $inst [llength $arrivals] \
      $registers_ps $target_ps $arrival [expr {$arrival - $target_ps}] $slew]
  }
}

# Insertion of each clock at its registers, macros and lanes left out
proc write_clock_report {path} {
  global level
  set clock_pins [register_clock_pins]
  set channel [open $path w]
  set clock_names {}
  foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
  }
  foreach clock [lsort $clock_names] {
    set pins [clock_register_pins $clock $clock_pins]
    if {![dict size $pins]} {
      error "handoff: clock $clock reaches no register"
    }
    puts $channel "$clock at its registers, late arrival at SS (ps)"
    dict for {key value} [register_clock_figures $pins] {
      puts $channel [format "  %-18s %s" $key $value]
    }
  }
  if {$level eq "dle_top"} {
    write_lane_clock_rows $channel $clock_pins
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Timing: setup and hold of one mode at one corner
# ----------------------------------------------------------------------------

proc slack_ps {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}

proc tns_ps {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]]
}

proc write_path_report {path min_max} {
  global report_group_paths report_digits
  report_checks -path_delay $min_max -group_path_count $report_group_paths \
    -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits $report_digits > $path
}

# make takes the figures as the session's product, so they are written
# last, under a temporary name until they are whole.
proc write_timing {mode corner} {
  global build_dir design
  open_layout $corner $mode 1

  file mkdir $build_dir/timing
  set stem $build_dir/timing/${mode}_$corner
  write_path_report ${stem}_setup.rpt max
  write_path_report ${stem}_hold.rpt min
  if {$corner eq "SS"} {
    write_sdc -no_timestamp $build_dir/${design}_$mode.sdc
    if {$mode eq "func"} {
      write_clock_report $build_dir/clock.rpt
    }
  }

  set channel [open $stem.figures.tmp w]
  foreach {check min_max} {setup max hold min} {
    puts $channel [format "%-6s worst %8s ps  TNS %9s ps  failing endpoints %d" $check \
      [slack_ps $min_max] [tns_ps $min_max] [sta::endpoint_violation_count $min_max]]
  }
  close $channel
  file rename -force $stem.figures.tmp $stem.figures
}

switch $task {
  views   { write_views $::env(CORNER) }
  timing  { write_timing $::env(MODE) $::env(CORNER) }
  default { error "handoff: unknown task $task" }
}
