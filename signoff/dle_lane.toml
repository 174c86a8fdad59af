# ============================================================================
# dle_lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = ["signoff/dle_lane.limits.toml", "signoff/rev/dle_lane-$rev.toml"]
name    = "dle_lane-$rev"
design  = "designs/dle_lane.json"

[vars]
rev = "a0"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

