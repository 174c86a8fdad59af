# ============================================================================
# dle_lane-a0.toml : revision A0 of the lane partition
# ============================================================================
# A0 signs off on the specification's base limits, which the locked file holds.
