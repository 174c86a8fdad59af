# ============================================================================
# eco_margins.tcl : dle_top margins of the timing ECO stage
# ============================================================================

# Lane-to-top paths: flat timing of both final netlists read their hold
# 9.7 ps worse than the lane's timing view did (-4.7 ps at FF against at
# least +5 ps at the top, run of commit 7928942), so the ECO holds them to
# a wider margin.
set block_instances              {u_lane0 u_lane1 u_lane2 u_lane3}
set block_output_hold_margin_ps  16

# Port registers more than 40 ps after their mean at SS step up past a
# port delay buffer, 10 ps under the 50 ps port skew limit: the flow's
# extraction and sign-off's read a few ps apart. Top run M's second build
# read 53.7 ps at sign-off (u_dist.main_valid, 5 of 1,373 port registers
# over 50 ps).
set port_skew_trim_ps 40
