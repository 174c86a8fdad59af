# ============================================================================
# dle_top-a0.toml : revision A0 of the top level
# ============================================================================
# A0 signs off on the specification's base limits, which the locked file holds.
