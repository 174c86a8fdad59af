# ============================================================================
# dle_top-b0.toml : revision B0 of the top level
# ============================================================================
# B0 is an ECO on A0's final routed database (requirements, revision B0):
# 10 ps of hold uncertainty (A0: 5 ps) and 70 ps on data nets (A0: 100 ps).
# Clock nets stay at 60 ps, which the SDC of each mode sets. Setup and every
# other target of the locked limits still hold. B0's SDC is a patched copy
# in its build folder (eco/dle_top_*.sdc.patch), and the lanes are timed by
# the lane's B0 views. make top-b0 builds the revision and make
# signoff-top-b0 runs this configuration, with:
#   signoff run signoff/dle_top.toml -D rev=b0 -D build_dir=build/dle_top_b0
#     -D sdc_dir=build/dle_top_b0/constraints -D lane_dir=build/dle_lane_b0

[timing]
max_slew_ns = 0.070                # data nets; clock nets 60 ps in the SDC

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]    # [hold, setup]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]    # [hold, setup]

# ----------------------------------------------------------------------------
# What the ECO may not change
# ----------------------------------------------------------------------------
# The start is A0's final database, which make top-b0 copies into the B0
# folder as a0.odb; without it (a run on A0's folder) the check cannot run
# and fails. The requirements freeze the clock tree, the macros, the lane
# placements, the outline and the pins. The ECO resizes cells in place and
# locks every A0 cell around legalisation, so 'placement' holds too: no A0
# cell moves, and the four lanes and the histogram SRAMs keep their places.
# New hold cells and repeaters are buffers, which 'logic' allows; registers
# keep their names.
[frozen]
start = "$build_dir/a0.odb"
keep  = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# At most 3% of the top's standard cells added, resized or moved. The 3% is
# of 42,555 placed standard cells, counted by the final stage of top run M
# (reports/final.figures): 1,276. Top run P, the A0 database that B0 now
# starts from, has 42,614 (3%: 1,278); the goal keeps the lower bar.
[[goal]]
figure = "b0_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 1276
