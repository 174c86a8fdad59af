# ============================================================================
# eco_margins.tcl : dle_top margins of the timing ECO stage
# ============================================================================

# Lane-to-top paths: flat timing of both final netlists read their hold
# 9.7 ps worse than the lane's timing view did (-4.7 ps at FF against at
# least +5 ps at the top, run of commit 7928942), so the ECO holds them to
# a wider margin.
set block_instances              {u_lane0 u_lane1 u_lane2 u_lane3}
set block_output_hold_margin_ps  16

# Port registers more than 40 ps after the mean of their clock's registers
# at SS step up past a port delay buffer, 10 ps under the 50 ps port skew
# limit: the flow's extraction and sign-off's read a few ps apart. Top run
# M's second build read 53.7 ps at sign-off (u_dist.main_valid, 5 of 1,373
# port registers over 50 ps).
set port_skew_trim_ps 40

# Slow clock loads are split into groups of at most 25 um, each with a
# repeater of its own, 0.85 of the way from the net's driver to the
# group's centre. One group a net did not converge in top run S (commit
# 5573295): on its route stage clkbuf_4_10__f_core_clk_root_regs drove 22
# tree buffers over 56 by 25 um, 60 to 85 um south of it, at up to 234.5
# ps at SS. Each round's one repeater took all 22 loads, two thirds of the
# way, and stepped up to BUFx24 drove them at 91.2 ps (limit 60 ps). A
# trial on top run M's route stage with groups of at most 20 um and two
# thirds of the way put seven repeaters on
# clknet_4_10_0_core_clk_gate_root_net, whose driver then drove them too
# slowly; round 2 put a repeater in front of one of them and read -2.1 ps
# of hold at FF (runs/top_final.rst, section 17). The later rounds now
# put the slow inputs of such repeaters behind one repeater of their own.
set clock_repeater_span_um 25
set clock_repeater_share   0.85

# Slow inputs of earlier repeaters within 40 um of their net's driver stay
# on the driver when the far ones go behind a repeater of their own. On
# top run S's first ECO round (commit df0d650) clkbuf_4_3_0 drove
# eco_repeater_2 34 um away at 62.7 ps at SS, and the three others 54 to
# 102 um away at 78.2 to 96.9 ps; its wire was 17.8 fF of the net's
# 24.9 fF. Stepped up to BUFx24 it drove them no faster (91.4 ps at the
# farthest), so the far ones need the repeater and the near one does not.
set chain_reach_um 40

# A tree buffer that drives one or two loads over the clock limit steps up
# in drive before a repeater goes in on its net: in top run S (commit
# 5573295) eco3_repeater_2 on core_clk_gate_root_net, 75 um to its slow load, put
# the gated branches of the distributor's port registers behind one more
# stage, and sign-off read port skew of 78.0 ps at SS (limit 50 ps).
set trunk_driver_upsize 1

# Hold delay cells for an SRAM's pin go in front of the pin's buffer, so
# that the buffer keeps driving the pin. Top run M's second round put six
# HB1xp67 cells at SRAM pins (eco2_hold_0, eco2_hold_4 to _8), which drove
# them at up to 86.8 ps at SS: within A0's 100 ps, over B0's 70 ps, and
# B0 found no room for repeaters beside them.
set hold_cells_behind_buffers 1

# Hold delay cells for an SRAM pin that has no buffer in front of it take
# a buffer at the pin first, and go in front of that buffer. In top run N
# (clean run of commit 4aebf06), hold_cells_behind_buffers moved one of six
# such cells; the five others, HB1xp67 at bank 2's and 3's wd_in pins,
# read 84.8 to 86.2 ps at SS in B0 (limit 70 ps), with no room for a
# repeater beside them.
set pin_buffer_cell    BUFx2_ASAP7_75t_L
set pin_buffer_masters {fakeram7_*}

# Clock nets are judged 5 ps under the 60 ps limit: a stepped-up repeater
# is judged on the parasitics of its old wires, and the routed net read
# 0.8 ps over 60 ps in the trial of runs/top_final.rst, section 19. In top
# run N the next clock nets after the two over 60 ps read 53.6 and 53.2
# ps, so no other net is touched.
set clock_slew_ps 55

# Slow clock loads of a net that an earlier round's repeater drives go to
# a repeater beside it (section 19 of runs/top_final.rst: one net at 60.8
# ps, where top run M left two at 62.7 and 61.6 ps).
set clock_repeater_beside 1

# Data nets get repeaters over 90 ps, not A0's 100 ps limit, so that B0
# finds the slowest ones mended: top run N left scan_out[13] at 97.5 ps at
# sign-off, 129 um of wire from its buffer down the channel between
# u_lane2 and u_lane3, where B0's room check found no place for a repeater
# (96.9 ps against 70 ps in dle_top-b0). The own measure read the top's
# worst data pin at 95.7 ps.
set data_slew_limit_ps 90
