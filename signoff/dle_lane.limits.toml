# dle_lane, the lane partition of Sitarel-DLE: the specification's limits, common to A0 and B0.
# Port budgets of the partition follow the top's floorplan and are the project's own.
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000 cells per partition

[limits]
ir_drop_pct = 2                    # static drop per rail: the lane's share of 3%; the top takes 1%

[routing]
top_layer = "M6"                   # partitions route M1 to M6

[power.macro_mw]                   # counted for static IR drop
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.5

# Data-net transition is set by each revision's own configuration, since
# B0 tightens it: 100 ps in A0, 70 ps in B0. Clock nets 60 ps in both.

[[timing.clock]]                   # every clock and mode: [hold, setup]; B0 raises hold in its own configuration
name = ["*"]
modes = ["*"]
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]                   # scan shift
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[goal]]                           # outline at 53% utilisation, fixed at RTL freeze
figure = "die_area_um2"
max = 17401
