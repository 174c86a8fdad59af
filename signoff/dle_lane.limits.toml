# dle_lane, the lane partition of Sitarel-DLE: the specification's limits (revision A0).
# Port budgets of the partition follow the top's floorplan and are the project's own.
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000 cells per partition

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M6"                   # partitions route M1 to M6

[power.macro_mw]                   # counted for static IR drop
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.5

[timing]
max_slew_ns = 0.100                # data nets, A0; clock nets 60 ps in the SDC

[[timing.clock]]                   # every clock and mode: [hold, setup], A0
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
