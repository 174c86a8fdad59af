# ============================================================================
# flat_timing.tcl : flat timing of dle_top across its four dle_lane instances
# ============================================================================
#
# The sign-off tool times each level alone, the top against the lane's
# Liberty views. This session times the hierarchy flat, at one corner and in
# one mode: the top's and the lane's final netlists, the parasitics of each
# level (the lane's once for each instance), the top's constraints of the
# mode and the lane's SRAM derates, with propagated clocks.
#
# Run by sta from the project's root (make flat-timing):
#   sta -no_init -no_splash -exit scripts/flat_timing.tcl
#
# Environment:
#   FLAT_CORNER         SS or FF
#   FLAT_MODE           func or shift
#   FLAT_TOP_NETLIST    final netlist of dle_top
#   FLAT_LANE_NETLIST   final netlist of dle_lane
#   FLAT_TOP_SPEF       parasitics of dle_top
#   FLAT_LANE_SPEF      parasitics of dle_lane
#   FLAT_TOP_SDC_DIR    folder of the top's constraints of the revision
#                       (constraints, or B0's patched copies)
#   FLAT_LANE_SDC_DIR   folder of the lane's constraints of the revision
#   FLAT_OUT_DIR        folder of the reports and the figures file
#   THREADS             timer threads
#   FLOW_HOME           root of the ASAP7 platform
#   SIGNOFF_SDC_HELPER  the sign-off tool's helper for port budgets
#
# Exit status: 0 when the design is timed and no slack is negative; 1 when
# the design cannot be timed; 2 when it is timed and some slack is negative,
# after every report is written.
#
# Units are those of the ASAP7 Liberty: ps and fF.

set top_design      dle_top
set lane_design     dle_lane
set lane_instances  {u_lane0 u_lane1 u_lane2 u_lane3}
set corners         {SS FF}
set modes           {func shift}

# The lane's SRAMs and the top's; each has one typical view for all corners
set lane_sram_masters {fakeram7_64x256 fakeram_256x64}
set top_sram_masters  {fakeram7_256x256}

# Exit status
set exit_met        0
set exit_failed     1
set exit_violated   2

# Names of the unannotated or unlinked objects printed in the log
set listed_names_max 10

# Output files in FLAT_OUT_DIR
set figures_name     figures.txt
set paths_name       worst_paths.rpt
set annotation_name  parasitic_annotation.rpt
set check_setup_name check_setup.rpt

# ----------------------------------------------------------------------------
# Failure
# ----------------------------------------------------------------------------

# Stops the run: the design cannot be timed as asked
proc fail {message} {
  error "flat_timing: $message"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc required_file {name} {
  set path [required_env $name]
  if {![file isfile $path] || ![file readable $path]} {
    fail "$name: no readable file $path"
  }
  if {[file size $path] == 0} {
    fail "$name: $path is empty"
  }
  return $path
}

proc required_choice {name choices} {
  set value [required_env $name]
  if {$value ni $choices} {
    fail "$name is $value; it must be one of: $choices"
  }
  return $value
}

# The settings of the session, as a dict
proc read_settings {} {
  global corners modes
  set threads [required_env THREADS]
  if {![string is integer -strict $threads] || $threads < 1} {
    fail "THREADS is $threads; it must be a positive integer"
  }
  required_env FLOW_HOME
  return [dict create \
    corner       [required_choice FLAT_CORNER $corners] \
    mode         [required_choice FLAT_MODE $modes] \
    top_netlist  [required_file FLAT_TOP_NETLIST] \
    lane_netlist [required_file FLAT_LANE_NETLIST] \
    top_spef     [required_file FLAT_TOP_SPEF] \
    lane_spef    [required_file FLAT_LANE_SPEF] \
    top_sdc_dir  [required_env FLAT_TOP_SDC_DIR] \
    lane_sdc_dir [required_env FLAT_LANE_SDC_DIR] \
    sdc_helper   [required_file SIGNOFF_SDC_HELPER] \
    out_dir      [required_env FLAT_OUT_DIR] \
    threads      $threads]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells of the corner, by the flow's list, and the SRAMs' typical view
proc read_libraries {corner} {
  global platform_dir lane_sram_masters top_sram_masters
  # The kit's cells carry timing groups on output pins, which the timer skips
  suppress_msg 1212
  foreach lib [std_cell_libs $corner] {
    read_liberty $lib
  }
  foreach master [concat $lane_sram_masters $top_sram_masters] {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

proc read_netlists {top_netlist lane_netlist} {
  global top_design
  # Each tap and filler cell would warn that it becomes a black box; the
  # checks below count them and name any other cell without a view.
  suppress_msg 198
  read_verilog $top_netlist
  read_verilog $lane_netlist
  if {![link_design $top_design]} {
    fail "$top_design does not link"
  }
  check_lane_instances
  check_leaf_cells
}

# Each lane instance must be the lane's netlist, not a black box
proc check_lane_instances {} {
  global lane_instances lane_design
  foreach name $lane_instances {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} {
      fail "instance $name is not in the top's netlist"
    }
    set cell [[$instance cell] name]
    if {$cell ne $lane_design} {
      fail "instance $name is of $cell, not $lane_design"
    }
    if {[$instance is_leaf]} {
      fail "instance $name is unlinked: no netlist of $lane_design was read"
    }
  }
}

# Every leaf cell with a pin must have a Liberty view. Tap and filler cells
# have no pin in the netlist and no timing, so they are counted and left.
proc check_leaf_cells {} {
  global listed_names_max
  set unlinked {}
  set physical_only 0
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    if {[instance_pin_count $instance] == 0} {
      incr physical_only
    } else {
      lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
    }
  }
  puts "flat_timing: $physical_only leaf cells without pins (taps, fillers) carry no timing"
  if {[llength $unlinked]} {
    fail "[llength $unlinked] leaf cells with pins have no Liberty view, among them:\
          [join [lrange $unlinked 0 [expr {$listed_names_max - 1}]] {, }]"
  }
}

proc instance_pin_count {instance} {
  set count 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return $count
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's SPEF on the top, the lane's on each lane instance
proc read_parasitics {top_spef lane_spef annotation_file} {
  global lane_instances
  read_spef $top_spef
  foreach name $lane_instances {
    read_spef -path $name $lane_spef
  }
  check_annotation $annotation_file
}

# Every loaded driver must be annotated, wholly, at both levels. A driver
# without a load (an unused input port) carries no timing and is counted.
proc check_annotation {annotation_file} {
  global listed_names_max
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  write_text $annotation_file $report

  set sections [annotation_sections $report]
  set unannotated {}
  set unloaded 0
  foreach name [dict get $sections unannotated] {
    if {[driver_has_load $name]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  set partial [dict get $sections partial]
  puts "flat_timing: parasitics: [llength $unannotated] loaded drivers unannotated,\
        [llength $partial] partially unannotated, $unloaded unannotated without a load"
  if {![llength $unannotated] && ![llength $partial]} {
    return
  }
  set names [concat $unannotated $partial]
  fail "SPEF does not annotate the design: [llength $unannotated] loaded drivers\
        unannotated and [llength $partial] partially, by level\
        [annotation_by_level $names], among them:\
        [join [lrange $names 0 [expr {$listed_names_max - 1}]] {, }]"
}

# The driver names of the report's two sections. Each section opens with
# 'Found N ...', lists its drivers indented by one space, and under a
# partially annotated driver its unannotated loads by two. Any other line,
# or a count that differs from the list, fails.
proc annotation_sections {report} {
  set sections [dict create unannotated {} partial {}]
  set counts [dict create]
  set section ""
  foreach line [split [string trimright $report] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend sections $section $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } else {
      fail "report_parasitic_annotation: line not understood: '$line'"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      fail "report_parasitic_annotation has no count of $section drivers"
    }
    set listed [llength [dict get $sections $section]]
    if {$listed != [dict get $counts $section]} {
      fail "report_parasitic_annotation counts [dict get $counts $section]\
            $section drivers and lists $listed"
    }
  }
  return $sections
}

# Whether a driver pin reaches a load: a leaf cell's input or an output port.
# A name the network does not know counts as loaded, so it fails the check.
proc driver_has_load {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    return 1
  }
  set loaded 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $driver || ![$pin is_load]} {
      continue
    }
    if {[$pin is_leaf] || [$pin is_top_level_port]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

# Unannotated drivers counted by level: the top and each lane instance
proc annotation_by_level {names} {
  global lane_instances
  set counts [dict create top 0]
  foreach lane $lane_instances {
    dict set counts $lane 0
  }
  foreach name $names {
    set level top
    foreach lane $lane_instances {
      if {[string match $lane/* $name]} {
        set level $lane
      }
    }
    dict incr counts $level
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The lane's SRAM derates, read from the lane's own constraints of the mode:
# its set_timing_derate commands on lib cells, and nothing else from there.
proc read_lane_sram_derates {mode sdc_dir} {
  global lane_sram_masters
  set sdc $sdc_dir/dle_lane_${mode}.sdc
  set commands [sdc_commands $sdc]
  set derated {}
  foreach command $commands {
    if {![string match "set_timing_derate *" $command]} {
      continue
    }
    if {![regexp {\[get_lib_cells\s+([^\]]+)\]} $command -> pattern]} {
      continue
    }
    # An empty object list would make the derate global
    if {[llength [get_lib_cells -quiet $pattern]] == 0} {
      fail "$sdc: no lib cell matches $pattern"
    }
    uplevel #0 $command
    lappend derated $pattern
  }
  foreach master $lane_sram_masters {
    if {[lsearch -glob $derated */$master] < 0} {
      fail "$sdc: no derate of $master"
    }
  }
  puts "flat_timing: lane SRAM derates from $sdc: [llength $derated] commands"
}

# The complete Tcl commands of an SDC file, comments left out
proc sdc_commands {path} {
  if {![file readable $path]} {
    fail "no readable file $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set commands {}
  set pending ""
  foreach line [split $text "\n"] {
    append pending $line "\n"
    if {![info complete $pending]} {
      continue
    }
    set command [string trim $pending]
    set pending ""
    if {$command ne "" && ![string match "#*" $command]} {
      lappend commands $command
    }
  }
  return $commands
}

# The top's constraints of the mode, with the sign-off helper for port
# budgets, as the flow reads them. The clock tree is built, so the helper
# propagates the clocks and counts the budgets from the mean register
# arrival ('signoff help timing').
proc read_top_constraints {mode sdc_dir sdc_helper} {
  global top_design
  set ::clock_tree_built 1
  if {[info commands at_mean_arrival] eq ""} {
    source $sdc_helper
  }
  set sdc $sdc_dir/${top_design}_${mode}.sdc
  if {![file readable $sdc]} {
    fail "no readable file $sdc"
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The register each clock's port budgets count from, as the helper chose it.
# In the flat design the mean arrival counts the lanes' registers too.
proc report_budget_references {} {
  if {![array exists ::clock_arrival::chosen]} {
    puts "flat_timing: port budgets: the helper recorded no reference register"
    return
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock register
    puts "flat_timing: port budgets of $clock count from $register"
  }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Registers (flip-flops, latches and SRAMs) of the top and of the lanes
proc boundary_registers {} {
  global lane_instances
  set top {}
  set lane {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    set in_lane 0
    foreach instance $lane_instances {
      if {[string match $instance/* $name]} {
        set in_lane 1
      }
    }
    if {$in_lane} {
      lappend lane $register
    } else {
      lappend top $register
    }
  }
  puts "flat_timing: [llength $top] top registers, [llength $lane] lane registers"
  if {![llength $top] || ![llength $lane]} {
    fail "[llength $top] top registers and [llength $lane] lane registers: the boundary has no side"
  }
  return [dict create top $top lane $lane]
}

# The worst path of a selection; no path fails the run.
# check is setup or hold; args select the paths as for report_checks.
proc worst_path {check label paths_file args} {
  set delay [dict get {setup max hold min} $check]
  set selection [list -path_delay $delay {*}$args]
  set path_ends [find_timing_paths {*}$selection -group_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    fail "no $check path found: $label"
  }
  # Read before the report, whose search frees these path ends
  set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
  puts "flat_timing: worst $check path found: $label"
  append_section $paths_file "$check, $label: the worst path of each path group"
  report_checks {*}$selection -group_path_count 1 -sort_by_slack \
    -format full -fields {slew cap fanout} -digits 1 >> $paths_file
  return $slack
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc append_section {path title} {
  set channel [open $path a]
  puts $channel "\n==== $title\n"
  close $channel
}

proc slack_ps {value} {
  return [format %.1f $value]
}

# Key-value lines, one a figure
proc write_figures {path figures} {
  set lines {}
  dict for {key value} $figures {
    lappend lines "$key $value"
  }
  write_text $path "[join $lines \n]\n"
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Times the design; returns the exit status
proc time_flat {} {
  global figures_name paths_name annotation_name check_setup_name
  global exit_met exit_violated

  set settings [read_settings]
  # The flow's list of Liberty files at each corner
  uplevel #0 {source flow/lib/platform.tcl}
  set corner   [dict get $settings corner]
  set mode     [dict get $settings mode]
  set out_dir  [dict get $settings out_dir]
  file mkdir $out_dir
  # A failed run leaves no figures behind
  foreach name [list $figures_name $paths_name $annotation_name $check_setup_name] {
    file delete -force $out_dir/$name
  }

  sta::set_thread_count [dict get $settings threads]
  set_cmd_units -time ps -capacitance fF
  read_libraries $corner
  read_netlists [dict get $settings top_netlist] [dict get $settings lane_netlist]
  read_parasitics [dict get $settings top_spef] [dict get $settings lane_spef] \
    $out_dir/$annotation_name
  # The SRAM derates go first: the top's port budgets time the clock tree
  # as the constraints are read.
  read_lane_sram_derates $mode [dict get $settings lane_sdc_dir]
  read_top_constraints $mode [dict get $settings top_sdc_dir] [dict get $settings sdc_helper]
  puts "flat_timing: constraints of $mode read, clocks propagated"
  report_budget_references

  check_setup -verbose > $out_dir/$check_setup_name
  puts "flat_timing: check_setup written"

  set paths_file $out_dir/$paths_name
  write_text $paths_file "Flat timing of dle_top, corner $corner, mode $mode\n"
  set registers [boundary_registers]
  set top  [dict get $registers top]
  set lane [dict get $registers lane]

  set figures [dict create corner $corner mode $mode]
  set violated 0
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set slack [worst_path $check "whole design" $paths_file]
    if {$slack < 0} {
      set violated 1
    }
    dict set figures ${check}_slack_ps [slack_ps $slack]
    dict set figures ${check}_top_to_lane_slack_ps \
      [slack_ps [worst_path $check "top register to lane register" $paths_file -from $top -to $lane]]
    dict set figures ${check}_lane_to_top_slack_ps \
      [slack_ps [worst_path $check "lane register to top register" $paths_file -from $lane -to $top]]
    dict set figures ${check}_tns_ps [slack_ps [total_negative_slack -$delay]]
    dict set figures ${check}_failing_endpoints [sta::endpoint_violation_count $delay]
  }
  write_figures $out_dir/$figures_name $figures

  puts "flat_timing: figures of $corner $mode:"
  dict for {key value} $figures {
    puts "  $key $value"
  }
  if {$violated} {
    puts "flat_timing: negative slack at $corner in $mode"
    return $exit_violated
  }
  puts "flat_timing: timing met at $corner in $mode"
  return $exit_met
}

if {[catch {time_flat} status]} {
  puts "Error: $status"
  exit $exit_failed
}
exit $status
