# ============================================================================
# abstract.tcl : abstract LEF and timing view of one corner
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set view_stage $::env(VIEW_STAGE)
read_views $corner
read_db $build_dir/$view_stage.odb
set_wire_models

# The port budgets count from the built tree's mean arrival
if {$view_stage eq "final"} {
  set ::clock_tree_built 1
}

# write_timing_model counts the input driving cell into every arc, so the
# view is written from the SDC without it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Parasitics: extracted from the routed lane, or estimated for an early top
# The tree is built in the final database, so its clocks are propagated.
if {$view_stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
