# ============================================================================
# clock.tcl : dle_top clock tree and repair settings
# ============================================================================

# Corners of repair after the tree, slow first
set repair_corners    {SS FF}

# Tree: LVT buffers only
set clock_net         core_clk
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Clock gates: a copy for each cluster of this many registers at most
# (flow library, clock gates), and a root buffer at each clock pin
set clock_gate_master    ICG*
set clock_gate_max_sinks 24
set clock_pin_ports      {core_clk apb_clk}
set clock_slew_ps     60
# Register clock pins above this slew after legalisation get a leaf buffer
set clock_repair_slew_ps 50
set clock_leaf_buffer    BUFx4_ASAP7_75t_L

# SRAM clock leaves (specification section 4.2), as in the lane, with a
# wider reach: within 80 um of the banks' pins no tap came early enough, and
# three of the four arrived after their registers (run of commit 1287ed9).
set sram_leaves [dict create \
  lead_ps        30 \
  tolerance_ps   5 \
  move_rounds    3 \
  leaf_buffer    BUFx8_ASAP7_75t_L \
  leaf_delay_ps  20 \
  leaf_prefix    sram_clock_leaf \
  halo_um        $macro_halo \
  ps_per_um      0.1 \
  reach_um       120]

# Lane clock leaves
# A lane's registers take its clock its own insertion delay after the
# lane's clock pin. The pin is hung that far ahead of the top registers
# that drive the lane, so that both sides of each lane port see one edge.
# The insertion is the routed lane's mean at SS, which its final stage
# writes. A lane pin needs an early tap, so the reach is wider.
set lane_insertion_file $lane_dir/final.clock
if {![file exists $lane_insertion_file]} {
  error "no lane clock insertion figure: $lane_insertion_file"
}
set lane_insertion_ps [string trim [read [open $lane_insertion_file]]]
set lane_leaves [dict create \
  lead_ps        $lane_insertion_ps \
  tolerance_ps   10 \
  move_rounds    3 \
  leaf_buffer    BUFx8_ASAP7_75t_L \
  leaf_delay_ps  20 \
  leaf_prefix    lane_clock_leaf \
  halo_um        $macro_halo \
  ps_per_um      0.1 \
  reach_um       250]

set macro_leaves [dict create \
  fakeram7_256x256 $sram_leaves \
  dle_lane         $lane_leaves]

# Hold repair
# The SDC's 5 ps of hold uncertainty and this margin make the 10 ps of B0.
set hold_margin_ps    5
set hold_delay_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_area_limit   0.10

# Register clock pins, lanes left out
# A lane's clock pin is a leaf, like an SRAM's, hung after the tree; the
# timer's register list would take the lane for a register. This replaces
# the flow library's procedure of the same name at the top.
proc register_clock_pins {} {
  global macro_masters
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {$master in $macro_masters || $master eq "dle_lane"} continue
    dict set found [get_full_name $inst] [get_full_name $pin]
  }
  return $found
}

# The designed tree: register tree, gates on its taps, the lanes' trunk
# and the root chain (flow/dle_top/clock_tree.tcl)
source flow/dle_top/clock_tree.tcl
