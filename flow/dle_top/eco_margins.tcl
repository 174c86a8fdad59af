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

# Slow clock loads get a repeater for each group no wider or taller than
# 20 um. Top run M's two clock nets over 60 ps were 20 leaves over 16 by
# 24 um and 12 loads over 78 by 99 um, each behind one BUFx24 repeater;
# the tree's own leaf buffers drive their registers over about 20 um.
set clock_repeater_span_um 20

# Hold delay cells for an SRAM's pin go in front of the pin's buffer, so
# that the buffer keeps driving the pin. Top run M's second round put six
# HB1xp67 cells at SRAM pins (eco2_hold_0, eco2_hold_4 to _8), which drove
# them at up to 86.8 ps at SS: within A0's 100 ps, over B0's 70 ps, and
# B0 found no room for repeaters beside them.
set hold_cells_behind_buffers 1
