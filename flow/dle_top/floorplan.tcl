# ============================================================================
# floorplan.tcl : dle_top L outline, lanes, banks, pins and grid
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/lib/pdn.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# Netlist, lane abstract and constraints
read_platform_lefs $macro_masters
foreach lef $block_lefs {
  read_lef $lef
}
read_views SS
read_verilog $build_dir/1_synth.v
link_design $design
set_wire_models
read_constraints func

# Outline
# The upper arm holds two lanes side by side and so sets 40% of the height;
# the bottom band holds the spine and the two mirrored lanes. The width is
# the west column, two lanes and their channel, over two thirds.
set lanes [lsort -dictionary [list u_lane0 u_lane1 u_lane2 u_lane3]]
lassign [macro_size u_lane0] lane_width lane_height
lassign [macro_size [lindex [macros_of_master fakeram7_256x256] 0]] bank_width bank_height

set arm_width  [expr {[snap_up [expr {$core_margin + $west_column_width}] $lane_grid_x] \
  + 2 * $lane_width + [snap_up $lane_channel $lane_grid_x] + $core_margin}]
set die_width  [snap_up [expr {$arm_width / (1 - $notch_width_share)}] [expr {3 * $macro_grid_y}]]
set die_height [snap_up [expr {($lane_height + 2 * $core_margin) / $notch_height_share}] [expr {5 * $macro_grid_y}]]
set notch_x    [expr {$die_width * (1 - $notch_width_share)}]
set notch_y    [expr {$die_height * (1 - $notch_height_share)}]

# OpenROAD takes the L as a six-point die and core
set die_outline [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
set core_outline [list \
  $core_margin $core_margin \
  [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]
initialize_floorplan -site $place_site -die_area $die_outline -core_area $core_outline
make_platform_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: L of %.3f x %.3f um, notch %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

# Lanes
# Upper arm: u_lane0 and u_lane1 with their pin edge south. Bottom band:
# u_lane2 and u_lane3 mirrored, pin edge north, facing the spine.
set lane_x0 [snap_up [expr {$core_margin + $west_column_width}] $lane_grid_x]
set lane_x1 [snap_up [expr {$lane_x0 + $lane_width + $lane_channel}] $lane_grid_x]
set upper_y [expr {$die_height - $core_margin - $lane_height}]
place_macro_at u_lane0 $lane_x0 [snap_down $upper_y $macro_grid_y] R0
place_macro_at u_lane1 $lane_x1 [snap_down $upper_y $macro_grid_y] R0
place_macro_at u_lane2 $lane_x0 $core_margin MX
place_macro_at u_lane3 $lane_x1 $core_margin MX

# Histogram banks under the notch
# Two columns of two; the west column is mirrored so that both pin edges
# face the read-modify-write channel between them. evt and regs take the
# room between the banks and the spine's east end.
set east_x  [expr {$die_width - $core_margin - $bank_width}]
set west_x  [expr {$east_x - $bank_channel - $bank_width}]
set row0_y  $core_margin
set row1_y  [expr {$core_margin + $bank_height + 2 * $macro_halo}]
lassign [macros_of_master fakeram7_256x256] bank0 bank1 bank2 bank3
place_macro_at $bank0 $west_x $row0_y MY
place_macro_at $bank1 $west_x $row1_y MY
place_macro_at $bank2 $east_x $row0_y R0
place_macro_at $bank3 $east_x $row1_y R0

# Keep-outs and taps
add_macro_keepouts $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Stream, clock and time on the west edge. On the south edge, scan under the
# west column and the lane channel, below the lanes' own scan pins; APB and
# events between the east lane and the banks, under regs and evt. Under a
# lane no cell can stand, so a pin there reaches its register only through
# the west column or the lane channel.
set channel_x0 [expr {$lane_x0 + $lane_width}]
set logic_x0   [expr {$lane_x1 + $lane_width + $macro_halo}]
set logic_x1   [expr {$west_x - $macro_halo}]
place_pin_groups left $west_pin_layer $core_margin [expr {$die_height - $core_margin}] $west_pin_groups
place_pin_groups bottom $south_pin_layer $core_margin $lane_x0 $west_scan_pin_groups
place_pin_groups bottom $south_pin_layer $channel_x0 $lane_x1 $channel_scan_pin_groups
place_pin_groups bottom $south_pin_layer $logic_x0 $logic_x1 $south_logic_pin_groups

# Power grid
# The top's M7 straps at half the flow library's pitch. Sign-off draws each
# lane's current at the middle of its M6 straps, and reaches it there over
# the lane's M6 from the nearest top M7 strap of the net. At a 10.8 um
# pitch, the middles of u_lane1 and u_lane3 lay 4.4 um from a VDD strap
# and 5.0 um from a VSS strap, and dropped 1.012% on VDD and 1.034% on VSS
# (top run H; limit 1%). Those of u_lane0 and u_lane2, 0.5 and 1.2 um from
# theirs, dropped 0.43% and 0.58%. At 5.4 um no lane middle lies more than
# 1.2 um from a strap of each net. M7 carried 0.56% of its signal capacity
# in top run H, so the straps take no needed track.
set strap_m7 {0.544 0.096 5.400 1.000}
connect_supplies
define_core_grid $grid_pin_layers
add_top_straps
define_block_grid {dle_lane} $macro_halo
define_sram_grid $macro_masters $macro_halo
pdngen

# Scan flops and ties
swap_scan_flops $scan_exclude
repair_tie_fanout -separation 5 $tie_low_pin
repair_tie_fanout -separation 5 $tie_high_pin
global_connect

# A buffer at each switching input's pin
# Repair buffered only the inputs whose nets broke a limit: in top run E
# seven APB address inputs reached logic with no buffer (sign-off
# electrical). Each input that drives logic gets one here. Clocks get
# theirs at the tree, and the test inputs, held by case analysis, at
# placement (buffer_test_inputs); an input that drives nothing yet, such as
# a scan input before stitching, is left to the stitcher.
set port_buffer BUFx4_ASAP7_75t_L

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc buffer_input_ports {buffer_cell skipped} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $skipped} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    # Instance names without the bus brackets
    set base [string map {[ _ ] _} $name]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -buffer_name ${base}_pin_buffer -net_name ${base}_buffered -location [pin_location $bterm]
    incr count
  }
  return $count
}

set skipped_inputs {core_clk apb_clk scan_en test_mode}
puts "floorplan: [buffer_input_ports $port_buffer $skipped_inputs] input pins buffered"

# Figures and picture
set figures [placement_figures]
dict set figures die_um [format "%.3f x %.3f L" $die_width $die_height]
write_figures 2_floorplan $figures
save_layout_image doc/images/${design}_floorplan.png
save_stage 2_floorplan
