# ============================================================================
# eco_margins.tcl : dle_lane margins of the timing ECO stage
# ============================================================================

# Repeaters on the lane's clock nets wait for its next full run: the ECO
# stage judges them against the 100 ps pin limit of the electrical check,
# not the tree's 60 ps. With 60 ps it put repeaters on three clock nets
# and routed the lane again, which changes its views and restarts the top.
# Those nets are an open item (signoff/pending, lane_clock_slew).
set clock_slew_ps 100
