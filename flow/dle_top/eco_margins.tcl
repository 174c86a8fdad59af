# ============================================================================
# eco_margins.tcl : dle_top margins of the timing ECO stage
# ============================================================================

# Lane-to-top paths: flat timing of both final netlists read their hold
# 9.7 ps worse than the lane's timing view did (-4.7 ps at FF against at
# least +5 ps at the top, run of commit 7928942), so the ECO holds them to
# a wider margin.
set block_instances              {u_lane0 u_lane1 u_lane2 u_lane3}
set block_output_hold_margin_ps  16
