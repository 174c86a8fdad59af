# ============================================================================
# cts.tcl : clock tree, SRAM clock leaves and repair after them
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/clock_gates.tcl
source flow/$level/clock.tcl

# Placed database at the slow and fast corners
restore_stage_corners 4_place $repair_corners
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Macro clock pins off the net: SRAMs, and at the top the lanes
set macro_clock_pins [detach_macro_clocks $clock_net]
puts "cts: [llength $macro_clock_pins] macro clock pins taken off $clock_net"

# Clock gates split by placement cluster, and a buffer at each clock pin
set gate_copies [clone_clock_gates $clock_gate_master $clock_gate_max_sinks]
puts "cts: $gate_copies clock gate copies"
foreach port $clock_pin_ports {
  puts "cts: $port buffered at its pin, tree net [buffer_clock_pin $port $clock_root_buffer]"
}
estimate_parasitics -placement

# Clock tree
# Without -apply_ndr none, repair after the tree stops with ODB-0445.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets

# Constraints again, against the built tree
# No timing repair runs before this: the port budgets count from the mean
# arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock leaves
set sram_plan [hang_macro_clocks_by_master $macro_clock_pins $clock_net $macro_leaves]
set register_pins [register_clock_pins]
write_clock_report [report_file 5_cts.clock_before_repair.rpt] $sram_plan $register_pins $clock_slew_ps

# Timing before repair
set before [dict create \
  setup_ss_ps [format %.1f [corner_slack_ps SS max]] \
  hold_ss_ps  [format %.1f [corner_slack_ps SS min]] \
  hold_ff_ps  [format %.1f [corner_slack_ps FF min]]]
puts "cts: before repair $before"

# Electrical and setup repair
free_test_inputs
repair_design -slew_margin $slew_margin_pct
hold_test_inputs func
repair_timing -setup

# Hold repair at both corners, in both modes
# With buffers only, the hold cells of the input ports crowded the pin
# band until detailed placement failed (DPL-0036). The kit's delay cells,
# barred from mapping with every *xp* cell, give more delay a site.
set cells_before_hold [instance_names]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps
read_constraints shift
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $hold_delay_cells
set shift_hold [dict create \
  shift_hold_ss_ps [format %.1f [corner_slack_ps SS min]] \
  shift_hold_ff_ps [format %.1f [corner_slack_ps FF min]]]
read_constraints func

# Legal placement
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# Clock pins that legalisation left on long leaf wires
set slow_pins [buffer_slow_clock_pins [register_clock_pins] $clock_repair_slew_ps $clock_leaf_buffer]
puts "cts: $slow_pins clock leaf buffers for slew"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Figures
lassign [added_cell_figures $cells_before_hold] hold_count hold_area
set figures [placement_figures]
set hold_share [expr {$hold_area / [dict get $figures cell_area_um2]}]
set figures [dict merge $figures [report_setup 5_cts]]
dict set figures hold_ss_ps        [format %.1f [corner_slack_ps SS min]]
dict set figures hold_ff_ps        [format %.1f [corner_slack_ps FF min]]
set figures [dict merge $figures $shift_hold]
dict set figures hold_buffers      $hold_count
dict set figures hold_area_um2     [format %.1f $hold_area]
dict set figures hold_area_share   [format %.3f $hold_share]
dict set figures hold_area_limit   $hold_area_limit
dict for {key value} $before {
  dict set figures before_$key $value
}
write_figures 5_cts $figures
write_clock_report [report_file 5_cts.clock.rpt] $sram_plan $register_pins $clock_slew_ps

# Tool reports
set path [report_file 5_cts.tool.rpt]
report_clock_skew -setup > $path
report_clock_skew -hold >> $path
report_clock_latency >> $path
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $path
}

save_layout_image doc/images/${design}_cts.png
save_stage 5_cts
