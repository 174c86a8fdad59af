# ============================================================================
# dle_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/dle_top.limits.toml", "signoff/rev/dle_top-$rev.toml"]
name    = "dle_top-$rev"
design  = "designs/dle_top.json"

[vars]
rev = "a0"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

