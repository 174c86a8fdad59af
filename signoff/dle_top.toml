# ============================================================================
# dle_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/dle_top.limits.toml", "signoff/rev/dle_top-$rev.toml"]
name    = "dle_top-$rev"
design  = "designs/dle_top.json"

[vars]
rev = "a0"
# Folders of the revision's database, its constraints and the lane's views.
# A0 builds in build/dle_top from the committed SDC, on build/dle_lane. B0
# builds in a folder of its own from patched copies of the SDC, on the
# lane's B0 views, and make's signoff-top-b0 passes all three:
# -D rev=b0 -D build_dir=build/dle_top_b0 -D sdc_dir=build/dle_top_b0/constraints
# -D lane_dir=build/dle_lane_b0
build_dir = "build/dle_top"
sdc_dir   = "constraints"
lane_dir  = "build/dle_lane"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/dle_top/1_synth.v"
odb   = "$build_dir/final.odb"
gds   = "$build_dir/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$sdc_dir/dle_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc_dir/dle_top_shift.sdc"]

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
lef  = "$lane_dir/dle_lane.lef"
gds  = "$lane_dir/final.gds"
lib  = { slow = "$lane_dir/dle_lane_SS.lib", typical = "$lane_dir/dle_lane_TT.lib", fast = "$lane_dir/dle_lane_FF.lib" }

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

# ----------------------------------------------------------------------------
# Crossings between core_clk and apb_clk (interface section 1)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "u_clear_handshake.acknowledge_toggle", "u_clear_handshake.request_toggle",
          "u_config_handshake.acknowledge_toggle", "u_config_handshake.request_toggle",
          "u_snapshot_handshake.acknowledge_toggle", "u_snapshot_handshake.request_toggle",
          "u_window_handshake.acknowledge_toggle", "u_window_handshake.request_toggle"]
reason = "core_ready and the four handshakes' toggles each enter a two-stage dle_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage",
          "u_core_reset_in_apb_sync.first_stage", "u_core_reset_in_apb_sync.second_stage"]
reason = "core_rst_n asserts asynchronously and is released through u_core_reset_sync in the core domain and u_core_reset_in_apb_sync in the APB domain, for the handshakes' APB ends (DR-7)"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage",
          "u_apb_reset_in_core_sync.first_stage", "u_apb_reset_in_core_sync.second_stage"]
reason = "apb_rst_n asserts asynchronously and is released through u_apb_reset_sync in the APB domain and u_apb_reset_in_core_sync in the core domain, for the handshakes' core ends (DR-7)"

[[crossing]]
scheme = "qualified"
from   = ["config_data"]
to     = ["cfg_bin_shift", "cfg_sample_mask", "cfg_sample_value", "cfg_timeout"]
reason = "config_data is held while u_config_handshake runs; the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_hist.window_bucket"]
to     = ["u_hist.window_address"]
reason = "window_bucket is held while u_window_handshake runs; the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["snapshot", "u_hist.window_word"]
to     = ["apb_prdata"]
reason = "the core holds snapshot and window_word once its handshake's acknowledge is back; the APB read completes only when the synchronised busy has fallen"

# ----------------------------------------------------------------------------
# Structure: constant outputs and unread inputs by the interface
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[127]"]
reason = "an event is {1'b0, kind, lane, record[121:0]} (interface section 4.2): bit 127 is always 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits 1:0 are ignored (interface section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "every APB access is decided in its setup cycle and ended by apb_pready, so the slave does not need the enable"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the map is wider than the 23-bit timeout"

[[allow]]
what   = "unread_input"
names  = ["time_us[24]", "time_us[25]", "time_us[26]", "time_us[27]", "time_us[28]", "time_us[29]",
          "time_us[30]", "time_us[31]"]
reason = "the design stamps time_us[23:0] only (interface section 2.3)"
