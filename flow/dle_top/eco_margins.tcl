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

# Slow clock loads stay in one group a net (clock_repeater_span_um 0). A
# trial on top run M's route stage split them into groups of at most 20
# um: round 1 put seven repeaters on clknet_4_10_0_core_clk_gate_root_net,
# whose driver then drove them too slowly; round 2 put a repeater in front
# of one of them and read -2.1 ps of hold at FF, and round 3 four more
# (runs/top_final.rst, section 17).
set clock_repeater_span_um 0

# Hold delay cells for an SRAM's pin go in front of the pin's buffer, so
# that the buffer keeps driving the pin. Top run M's second round put six
# HB1xp67 cells at SRAM pins (eco2_hold_0, eco2_hold_4 to _8), which drove
# them at up to 86.8 ps at SS: within A0's 100 ps, over B0's 70 ps, and
# B0 found no room for repeaters beside them.
set hold_cells_behind_buffers 1
