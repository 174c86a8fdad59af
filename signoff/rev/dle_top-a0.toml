# ============================================================================
# dle_top-a0.toml : revision A0 of the top level
# ============================================================================
# A0 signs off on the specification's limits, which the locked file holds,
# and sets the data-net transition limit that B0 tightens (requirements,
# revision B0: 100 ps in A0, 70 ps in B0). Clock nets are held to 60 ps by
# the SDC of each mode.

[timing]
max_slew_ns = 0.100
