# ============================================================================
# detail_route.tcl : detailed routing, extraction and route figures
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$level/clock.tcl

# Setup may miss by this much at global route and still be routed; it has
# come out 20 to 45 ps better after detailed routing on this kit.
set route_setup_floor_ps -20

# Globally routed database, at the slow and fast corners
restore_stage_corners 6_grt $repair_corners
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_resources $signal_layers $clock_layers

# Setup at global route against the floor
estimate_parasitics -global_routing
set global_setup_ps [corner_slack_ps SS max]
if {$global_setup_ps < $route_setup_floor_ps} {
  error [format "setup at global route is %.1f ps, below %d ps: not routed" \
    $global_setup_ps $route_setup_floor_ps]
}

# Fill and decap cells in the gaps, joined to the grid
filler_placement $fill_cells
global_connect
check_placement

# Detailed routing, on the layers set above
set drc_report [report_file 7_route.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# The database is written before extraction, which drops the router's
# patches from the layout in memory.
save_stage 7_route

# Extraction and figures
extract_routed_parasitics $build_dir/7_route.spef $repair_corners
set figures [placement_figures]
set figures [dict merge $figures [corner_timing_figures 7_route]]
dict set figures drc [drc_count $drc_report]
write_figures 7_route $figures
