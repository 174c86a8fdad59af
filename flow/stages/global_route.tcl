# ============================================================================
# global_route.tcl : global routing and timing after it
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$level/clock.tcl

# Database after the tree, at the slow and fast corners
restore_stage_corners 5_cts $repair_corners
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Global routing
# Without -allow_congestion, any overflow stops the stage here.
set_routing_resources $signal_layers $clock_layers
global_route -congestion_report_file [report_file 6_grt.congestion.rpt] -verbose
estimate_parasitics -global_routing
set before [corner_timing_figures 6_grt_before_repair]

# Margins over the global routes' estimate
# In the lane's first routed run, the extracted layout read setup 7.3 ps
# and hold 7.7 ps worse than the estimate at this stage (runs/lane_route).
set grt_setup_margin_ps 15
set grt_hold_margin_ps  [expr {$hold_margin_ps + 8}]

# Repair on the routes' parasitics
# The routes' wires are longer than the placement estimate, and the few
# misses are local; the routes of changed nets are redone incrementally.
set_dont_use $dont_use_cells
global_route -start_incremental
# Slew again on the routes' wires: repaired to 65 ps on placement
# estimates, 34 data pins of the first routed lane read 100 to 117 ps at
# sign-off
free_test_inputs
repair_design -slew_margin $slew_margin_pct
hold_test_inputs func
repair_timing -setup -setup_margin $grt_setup_margin_ps
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $grt_hold_margin_ps
set_dont_use $hold_delay_cells
# Slew once more: hold cells at the input pins drove 10 data pins of the
# second routed lane to 100 to 105 ps at sign-off
free_test_inputs
repair_design -slew_margin $slew_margin_pct
hold_test_inputs func
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file [report_file 6_grt.congestion.rpt]
estimate_parasitics -global_routing

# Figures
set figures [placement_figures]
set figures [dict merge $figures [corner_timing_figures 6_grt]]
dict set figures overflow 0
dict for {key value} $before {
  dict set figures before_$key $value
}
write_figures 6_grt $figures

set path [report_file 6_grt.tool.rpt]
report_clock_skew -setup > $path
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -digits 1 >> $path
}
save_stage 6_grt
