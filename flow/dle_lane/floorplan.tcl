# ============================================================================
# floorplan.tcl : dle_lane outline, SRAMs, pins, grid and scan swap
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/lib/pdn.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# Netlist and constraints
read_platform_lefs $macro_masters
read_views SS
read_verilog $build_dir/1_synth.v
link_design $design
set_wire_models
read_constraints func

# Outline
# The west and east columns stack a buffer and two pending banks above a
# band of pin registers; the core is as wide as 53% utilisation of the scan
# netlist asks.
set std_area [area_after_swap $scan_exclude]
lassign [macro_size [lindex [macros_of_master fakeram7_64x256] 0]] buffer_width buffer_height
lassign [macro_size [lindex [macros_of_master fakeram_256x64] 0]] bank_width bank_height
set gap [expr {2 * $macro_halo}]

set core_height [expr {$pin_band_height + $buffer_height + 2 * $bank_height + 2 * $gap + $macro_halo}]
set core_height [snap_up $core_height $macro_grid_y]
set keepout_area [expr {2 * ($buffer_width + $macro_halo) * ($buffer_height + $gap) \
  + 4 * ($bank_width + $macro_halo) * ($bank_height + $gap)}]
set core_width [expr {($std_area / $std_utilisation + $keepout_area) / $core_height}]
set core_width [snap_up $core_width $macro_grid_x]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_platform_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: die %.3f x %.3f um, standard cells %.1f um2" $die_width $die_height $std_area]

# SRAMs
# Buffers sit above the pin band with the walk logic between them; the
# pending banks stand behind them. West macros are mirrored so that every
# pin edge faces the logic in the middle.
set west [expr {$core_margin}]
set east [expr {$die_width - $core_margin}]
set row_buffer [expr {$core_margin + $pin_band_height}]
set row_bank0  [expr {$row_buffer + $buffer_height + $gap}]
set row_bank1  [expr {$row_bank0 + $bank_height + $gap}]

lassign [macros_of_master fakeram7_64x256] buffer0 buffer1
place_macro_at $buffer0 $west $row_buffer MY
place_macro_at $buffer1 [expr {$east - $buffer_width}] $row_buffer R0

lassign [macros_of_master fakeram_256x64] way0 way1 way2 way3
place_macro_at $way0 $west $row_bank0 MY
place_macro_at $way1 $west $row_bank1 MY
place_macro_at $way2 [expr {$east - $bank_width}] $row_bank0 R0
place_macro_at $way3 [expr {$east - $bank_width}] $row_bank1 R0

# Keep-outs and taps
add_macro_keepouts $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
set pitch [place_pin_groups bottom $pin_layer $west $east $pin_groups]
puts [format "floorplan: south pins every %.3f um on %s" $pitch $pin_layer]

# Power grid
connect_supplies
define_core_grid $grid_pin_layers
define_sram_grid $macro_masters $macro_halo
pdngen

# Scan flops and ties
swap_scan_flops $scan_exclude
repair_tie_fanout -separation 5 $tie_low_pin
repair_tie_fanout -separation 5 $tie_high_pin
global_connect

# Figures
set figures [placement_figures]
dict set figures die_um [format "%.3f x %.3f" $die_width $die_height]
write_figures 2_floorplan $figures
save_stage 2_floorplan
