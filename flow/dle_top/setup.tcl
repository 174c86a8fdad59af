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

# Pins
set west_pin_layer      M4
set west_pin_groups {
  stream   {s_axis_*}
  clock    {core_clk core_rst_n}
  time     {time_us*}
}
set south_pin_layer     M5
# Scan chains 0 to 15 are the lanes', four a lane; 16 to 20 are the top's.
# The west lanes' chains and the top's leave under the west column, the east
# lanes' under the lane channel.
set west_scan_pin_groups {
  scan_west {scan_en test_mode {scan_in\[[0-3]\]} {scan_in\[[89]\]} {scan_in\[1[01]\]}
             {scan_in\[1[6-9]\]} {scan_in\[20\]}
             {scan_out\[[0-3]\]} {scan_out\[[89]\]} {scan_out\[1[01]\]}
             {scan_out\[1[6-9]\]} {scan_out\[20\]}}
}
set channel_scan_pin_groups {
  scan_east {{scan_in\[[4-7]\]} {scan_in\[1[2-5]\]} {scan_out\[[4-7]\]} {scan_out\[1[2-5]\]}}
}
set south_logic_pin_groups {
  apb      {apb_*}
  events   {m_axis_*}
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
