# ============================================================================
# final.tcl : final database, netlist, parasitics and figures of a level
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$level/clock.tcl

# Source stage: the routed database, or the ECO's when one has run
set source_stage $::env(SOURCE_STAGE)

restore_stage_corners $source_stage $repair_corners
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Each port's net takes the port's name
# The ECO stage moves an output port onto its repeater's net; the old net
# keeps the port's name. A netlist written so gives the port two drivers
# and a loop through the repeater, and its SPEF names the port's net
# otherwise than the netlist does.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename [$net getName]_in
    }
    $net rename $name
    incr renamed
  }
  puts "final: $renamed port nets named after their ports"
}
name_port_nets

# Database, layout and netlist, before extraction drops the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# One extraction serves both corners: the kit has one set of rules
extract_routed_parasitics $build_dir/final.spef $repair_corners

# Timing of both modes at both corners
proc mode_figures {mode} {
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  return [dict create \
    ${mode}_setup_ss_ps [format %.1f [corner_slack_ps SS max]] \
    ${mode}_setup_ff_ps [format %.1f [corner_slack_ps FF max]] \
    ${mode}_hold_ss_ps  [format %.1f [corner_slack_ps SS min]] \
    ${mode}_hold_ff_ps  [format %.1f [corner_slack_ps FF min]]]
}

set figures [placement_figures]
set figures [dict merge $figures [mode_figures shift]]
set figures [dict merge $figures [mode_figures func]]
set figures [dict merge $figures [report_setup final]]

# Clock insertion at the registers, at SS: the top hangs each lane's clock
# pin this much ahead of the registers that talk to it.
set clock_figures [register_clock_figures [register_clock_pins]]
set figures [dict merge $figures $clock_figures]
set channel [open $build_dir/final.clock w]
puts $channel [dict get $clock_figures insertion_mean_ps]
close $channel
write_figures final $figures

save_layout_image doc/images/${design}_routed.png
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set channel [open $build_dir/final.time w]
puts $channel [format "final %.1f s" $seconds]
close $channel
