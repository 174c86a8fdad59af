# ============================================================================
# clock.tcl : dle_lane clock tree and repair settings
# ============================================================================

# Corners of repair after the tree, slow first
set repair_corners    {SS FF}

# Tree: LVT buffers only
# The SDC's 60 ps clock limit binds repair_clock_nets; the report checks
# every register clock pin against the same figure.
set clock_net         core_clk
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Clock gates: a copy for each cluster of this many registers at most
# (flow library, clock gates), and a root buffer at each clock pin
set clock_gate_master    ICG*
set clock_gate_max_sinks 24
set clock_pin_ports      {core_clk}
set clock_slew_ps     60
# Register clock pins above this slew after legalisation get a leaf buffer
set clock_repair_slew_ps 50
set clock_leaf_buffer    BUFx4_ASAP7_75t_L

# SRAM clock leaves (specification section 4.2)
# Each SRAM clock pin arrives 30 ps before the mean arrival at the
# registers that drive it. The SRAM clock pin takes 25 fF, which a BUFx4
# drove at 65 ps at SS, over the 60 ps limit. A tap's wire to the leaf is
# estimated at 0.1 ps a micron.
set sram_leaves [dict create \
  lead_ps        30 \
  tolerance_ps   5 \
  move_rounds    3 \
  leaf_buffer    BUFx8_ASAP7_75t_L \
  leaf_delay_ps  20 \
  leaf_prefix    sram_clock_leaf \
  halo_um        $macro_halo \
  ps_per_um      0.1 \
  reach_um       80]
set macro_leaves [dict create \
  fakeram7_64x256 $sram_leaves \
  fakeram_256x64  $sram_leaves]

# Hold repair
# The SDC's 5 ps of hold uncertainty and this margin make the 10 ps of B0.
set hold_margin_ps    5
set hold_delay_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_area_limit   0.08
