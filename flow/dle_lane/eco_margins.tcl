# ============================================================================
# eco_margins.tcl : dle_lane margins of the timing ECO stage
# ============================================================================

# The lane's ECO judges clock nets against the tree's 60 ps, as the flow
# library sets it. Run E held them to 100 ps so as not to
# reroute the lane; its clock nets reached 75.3 ps.
set clock_slew_ps 60
