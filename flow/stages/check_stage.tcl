# ============================================================================
# check_stage.tcl : constraint, macro and supply checks of a stage
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl

set stage    $::env(STAGE)
set failures {}

# Constraints of one mode: every name matches, every endpoint is constrained
# A name that matches nothing is only a warning of the SDC reader, so the
# reader's output is kept and searched.
set mode $::env(MODE)
read_views SS
read_db $build_dir/$stage.odb
set_wire_models

set log [report_file check_$mode.sdc.log]
sta::redirect_file_begin $log
set read_failed [catch {read_constraints $mode} message]
sta::redirect_file_end
if {$read_failed} {
  lappend failures "$mode sdc: $message"
}
set channel [open $log r]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend failures "$mode sdc: $line"
  }
}

# In shift, OpenSTA passes no edge through a clock gate whose test pin is
# held at 1, so every gated register looks unclocked. Unconstrained
# endpoints are therefore judged in func; sign-off times shift in full.
set checks {-multiple_clock -no_clock -loops -generated_clocks}
if {$mode eq "func"} {
  lappend checks -unconstrained_endpoints
}
set report [report_file check_$mode.setup.rpt]
check_setup -verbose {*}$checks > $report
set channel [open $report r]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend failures "$mode check_setup: [lindex [split $text \n] 0] (see [file tail $report])"
}

# Macros: placed, fixed, inside the core, on the grid, in a legal orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % 54 || $y % 270} {
    lappend failures "macro $name is off the site grid at $x $y"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each net's grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Before detailed placement the cells stand off their rails, so the grid is
# checked with its macros and pins only.
set grid_options {}
if {$stage in {2_floorplan 3_global_place}} {
  lappend grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "grid of $net: $message"
  }
}

# Verdict
foreach failure [lrange $failures 0 49] {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "check_stage: $stage in $mode has [llength $failures] failures"
  exit 1
}
puts "check_stage: $stage in $mode passes"
