# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/block_registers.tcl

restore_stage 2_floorplan
set_dont_use $dont_use_cells

# Per-block registers next to their blocks
set held [hold_block_registers $block_registers]

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
release_block_registers $held

# Scan chains by location
stitch_scan_chains $scan_chains

# Supplies of the buffers that timing-driven placement added
global_connect
estimate_parasitics -placement

# Figures
set figures [placement_figures]
write_figures 3_global_place [dict merge $figures [report_setup 3_global_place]]
save_stage 3_global_place
