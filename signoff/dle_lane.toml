# ============================================================================
# dle_lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = ["signoff/dle_lane.limits.toml", "signoff/rev/dle_lane-$rev.toml"]
name    = "dle_lane-$rev"
design  = "designs/dle_lane.json"

[vars]
rev = "a0"
# Folders of the revision's database and of its constraints. A0 builds in
# build/dle_lane from the committed SDC. B0 builds in a folder of its own
# from patched copies of the SDC, and make's signoff-lane-b0 passes both:
# -D rev=b0 -D build_dir=build/dle_lane_b0 -D sdc_dir=build/dle_lane_b0/constraints
build_dir = "build/dle_lane"
sdc_dir   = "constraints"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/dle_lane/1_synth.v"
odb   = "$build_dir/final.odb"
gds   = "$build_dir/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$sdc_dir/dle_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc_dir/dle_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]


# The lane is tested in the top's bench, which also holds the histogram banks
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Every lane port is registered at its pin; the top gets 650 ps of the cycle
# for the spine (constraints/dle_lane_func.sdc gives the derivation).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]                    # scan shift at 100 MHz, as at the top
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# ----------------------------------------------------------------------------
# Unread inputs, as the design specification (section 2.2) states
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["in_dir", "test_mode"]
reason = "the interface carries them to every lane; the lane's logic reads neither (design specification 2.2): the top resolves direction, and the lane's reset comes synchronised"
