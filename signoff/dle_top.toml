# ============================================================================
# dle_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/dle_top.limits.toml", "signoff/rev/dle_top-$rev.toml"]
name    = "dle_top-$rev"
design  = "designs/dle_top.json"

[vars]
rev = "a0"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/dle_top/1_synth.v"
odb   = "build/dle_top/final.odb"
gds   = "build/dle_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dle_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dle_top_shift.sdc"]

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

# ----------------------------------------------------------------------------
# Hardened lane
# ----------------------------------------------------------------------------
[[macro]]
name = "dle_lane"
lef  = "build/dle_lane/dle_lane.lef"
gds  = "build/dle_lane/final.gds"
lib  = { slow = "build/dle_lane/dle_lane_SS.lib", typical = "build/dle_lane/dle_lane_TT.lib", fast = "build/dle_lane/dle_lane_FF.lib" }

# ----------------------------------------------------------------------------
# Port budgets of the project's own
# ----------------------------------------------------------------------------
[[timing.port]]                    # scan and test ports carry no function here
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------------
# Scan, added after placement
# ----------------------------------------------------------------------------
# The flow's scan script swaps flops for scan flops and stitches the chains
# from scan_in to scan_out after global placement; the RTL ties scan_out
# low and reads scan_in nowhere. Functional mode holds scan_en at 0. The
# project's own flush test covers the shift mode.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
