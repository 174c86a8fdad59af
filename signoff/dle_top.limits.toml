# dle_top, the top level of Sitarel-DLE: the specification's limits, common to A0 and B0.
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 1                    # static drop per rail: the top's share of 3%; each lane takes 2%

[routing]
top_layer = "M7"                   # the top routes M1 to M7

[power.macro_mw]                   # counted for static IR drop
fakeram7_256x256 = 4.0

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

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 8.0

[[timing.clock]]                   # scan shift
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.port]]                    # stream input; the parser abuts
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]                    # time bus
name = ["time_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]                    # events; the exporter is across the die
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]                    # APB, against apb_clk
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 3.600]
output_ns = [0.0, 3.600]

[[timing.port]]                    # scan shift at 100 MHz
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]                           # sustained throughput of the workload run
figure = "bench_msgs_per_cycle"
min = 0.4

[[goal]]                           # bounding box of the L, fixed at RTL freeze
figure = "die_area_um2"
max = 155365
