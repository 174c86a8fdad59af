# ============================================================================
# setup.tcl : settings of the dle_top level
# ============================================================================

set design            dle_top
set macro_masters     {fakeram7_256x256}
set lane_dir          $::env(LANE_DIR)
set block_lefs        [list $lane_dir/dle_lane.lef]
set block_libs [dict create \
  SS [list $lane_dir/dle_lane_SS.lib] \
  TT [list $lane_dir/dle_lane_TT.lib] \
  FF [list $lane_dir/dle_lane_FF.lib]]

# Outline: an L, notched at the north-east corner
set notch_width_share   [expr {1.0 / 3}]
set notch_height_share  0.4
set core_margin         1.08
set west_column_width   21.6
set lane_channel        10.8
set bank_channel        24.0
set macro_halo          2.0
set tap_distance        25
# Lane origins in x on a common multiple of the site (0.054 um) and the M5
# pitch (0.048 um): the lane's pins on M5 then lie on the top's M5 tracks.
# At 22.68 um they sat half a pitch off, and the router found no access
# point for a pin of two lanes (DRT-0073).
set lane_grid_x         0.432

# Pins
set west_pin_layer      M4
# The clock pin stands between the stream's data and its user bits, level
# with the spine, so that the wire from the pin to the tree's root is short:
# from the edge's north end it took 252 ps of buffers (run of commit 1287ed9).
set west_pin_groups {
  stream   {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid s_axis_tready}
  clock    {core_clk core_rst_n}
  user     {s_axis_tuser*}
  time     {time_us*}
}
set south_pin_layer     M5
# Scan chains 0 to 15 are the lanes', four a lane; 16 to 20 are the top's.
# The west lanes' chains leave under the west column, the east lanes' under
# the lane channel. A top chain runs north to south through its strip and
# ends at the strip's south end, so its pins lie there: chains 16 and 17
# (the west column and the spine's west part) under the west column; 18, 19
# and 20 (the logic between the east lane and the banks, and the APB
# registers) beside the events. Under the west column, the last hops of 18
# and 19 took up to 530 um round the lanes (run of commit 1287ed9).
set west_scan_pin_groups {
  scan_west {scan_en test_mode {scan_in\[[0-3]\]} {scan_in\[[89]\]} {scan_in\[1[01]\]}
             {scan_in\[1[67]\]}
             {scan_out\[[0-3]\]} {scan_out\[[89]\]} {scan_out\[1[01]\]}
             {scan_out\[1[67]\]}}
}
set channel_scan_pin_groups {
  scan_east {{scan_in\[[4-7]\]} {scan_in\[1[2-5]\]} {scan_out\[[4-7]\]} {scan_out\[1[2-5]\]}}
}
set south_logic_pin_groups {
  apb      {apb_*}
  events   {m_axis_*}
  scan     {{scan_in\[1[89]\]} {scan_in\[20\]} {scan_out\[1[89]\]} {scan_out\[20\]}}
}

# Grid and routing
set grid_pin_layers     {M7}
set signal_layers       M2-M7
set clock_layers        M4-M7

# Placement
set place_density       0.50
set slew_margin_pct     35

# Per-lane copies of the reset and time registers, placed at their lanes
set block_registers     {{lane_rst_n\[*} {lane_time\[*}}

# Scan: four core_clk chains and one apb_clk chain
set scan_chains         {core_clk {16 17 18 19} apb_clk {20}}
set scan_exclude        {*.first_stage*}
