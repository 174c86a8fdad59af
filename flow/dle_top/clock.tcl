# ============================================================================
# clock.tcl : dle_top clock tree and repair after it (draft)
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl

restore_stage 4_place
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Clock tree
# LVT buffers only; the SRAM and lane clock pins are leaves of the register tree, so
# their arrival follows the flops they talk to.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets

# Constraints again, against the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Repair
# Data nets to 65 ps and hold to 10 ps of uncertainty already cover B0.
repair_design -slew_margin $slew_margin_pct
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_connect

set figures [placement_figures]
write_figures 5_cts [dict merge $figures [report_setup 5_cts]]
save_stage 5_cts
