# ============================================================================
# detail_place.tcl : repair, detailed placement and the placement report
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl

restore_stage 3_global_place
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Electrical repair
# The data-net limit is 100 ps in A0; repairing to 65 ps here already
# covers the 70 ps of B0.
free_test_inputs
buffer_test_inputs
repair_design -slew_margin $slew_margin_pct
hold_test_inputs func
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Timing at SS with OCV and uncertainty, and the picture
set figures [placement_figures]
set figures [dict merge $figures [report_setup 4_place]]
write_figures 4_place $figures
save_layout_image doc/images/${design}_placed.png
save_stage 4_place
