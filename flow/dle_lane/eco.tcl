# ============================================================================
# eco.tcl : dle_lane B0 ECO on the routed A0 database (draft)
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl

restore_stage final
set_dont_use $dont_use_cells

# B0 limits: 70 ps on data nets and 10 ps of hold uncertainty
set_max_transition 70 [current_design]
set_clock_uncertainty -hold 10 [all_clocks]

# Unchanged cells stay where they are
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

repair_design
repair_timing -hold
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
save_stage eco_b0
