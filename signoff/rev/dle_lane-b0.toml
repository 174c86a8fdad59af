# ============================================================================
# dle_lane-b0.toml : revision B0 of the lane partition
# ============================================================================
# B0 is an ECO on A0's final routed database (requirements, revision B0):
# 10 ps of hold uncertainty (A0: 5 ps) and 70 ps on data nets (A0: 100 ps).
# Clock nets stay at 60 ps, which the SDC of each mode sets. Setup and every
# other target of the locked limits still hold. B0's SDC is a patched copy
# in its build folder (eco/dle_lane_*.sdc.patch). make lane-b0 builds the
# revision and make signoff-lane-b0 runs this configuration, with:
#   signoff run signoff/dle_lane.toml -D rev=b0 -D build_dir=build/dle_lane_b0
#     -D sdc_dir=build/dle_lane_b0/constraints

[timing]
max_slew_ns = 0.070                # data nets; clock nets 60 ps in the SDC

# The lane has core_clk only. An entry for apb_clk, which stays at the top,
# would match no clock, and a tighter entry that matches nothing fails.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]    # [hold, setup]

# ----------------------------------------------------------------------------
# What the ECO may not change
# ----------------------------------------------------------------------------
# The start is A0's final database, which make lane-b0 copies into the B0
# folder as a0.odb; without it (a run on A0's folder) the check cannot run
# and fails. The requirements freeze the clock tree, the macros, the outline
# and the pins, and let B0 add, resize or move at most 3% of the standard
# cells. New hold cells and repeaters are buffers, which 'logic' allows;
# registers keep their names. 'placement' is not kept: the ECO pushes plain
# data cells along their rows to free sites for repeaters and larger
# drivers, and each pushed cell counts as moved in the goal below. The
# SRAMs' places are compared with A0's by make macros-frozen-b0, an own
# check (scripts/check_macros_frozen.py), since 'clock_tree' keeps only the
# tree's cells.
[frozen]
start = "$build_dir/a0.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of the lane's standard cells added, resized or moved. The 3%
# is of 44,256 placed standard cells, counted by the final stage of lane
# run H (reports/final.figures), A0's signed-off database: 1,327.
[[goal]]
figure = "b0_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 1327
