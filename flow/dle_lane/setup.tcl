# ============================================================================
# setup.tcl : settings of the dle_lane partition
# ============================================================================

set design            dle_lane
set macro_masters     {fakeram7_64x256 fakeram_256x64}
set block_lefs        {}
set block_libs        {SS {} TT {} FF {}}

# Floorplan
set std_utilisation   0.53
set core_margin       1.08
set macro_halo        2.0
set pin_band_height   10.8
set tap_distance      25

# Pins on the south edge, west to east
set pin_layer         M5
set pin_groups {
  scan     {scan_in* scan_out* scan_en test_mode}
  config   {cfg_*}
  time     {time_us*}
  beat     {in_valid in_first in_last in_bytes* in_dir in_stamp* in_key* in_data*}
  reset    {core_clk core_rst_n lane_ready}
  credits  {in_credit res_credit}
  results  {res_valid res_data*}
}

# Grid and routing
set grid_pin_layers   {M6}
set signal_layers     M2-M6
set clock_layers      M4-M6

# Placement
set place_density     0.62
set slew_margin_pct   35
set block_registers   {}

# Scan: four core_clk chains
set scan_chains       {core_clk {0 1 2 3}}
set scan_exclude      {*.first_stage*}
