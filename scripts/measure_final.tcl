# ============================================================================
# measure_final.tcl : the project's own figures of a level's final layout
# ============================================================================
#
# Reads the final database and its extracted parasitics at SS and FF and
# writes, per level: standard-cell utilisation, SLVT share, hold-buffer
# share of cell area against its limit, and for B0 (DR-9) the count of
# data pins over 70 ps and of endpoints with less hold slack than the 5 ps
# that B0's larger uncertainty takes, in both modes. A hold share over the
# limit, or a missing input, fails the run.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/$level/clock.tcl

set b0_slew_ps        70
set b0_hold_extra_ps  5
set hold_limit        [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : $hold_area_limit}]
set out_path          $build_dir/reports/final.measure

foreach path [list $build_dir/final.odb $build_dir/final.spef] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

read_corner_views $repair_corners
read_db $build_dir/final.odb
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/final.spef
}

# Hold cells: the repair's buffers (named hold*) and the kit's delay cells
proc hold_cell_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match hold* [$inst getName]] && ![string match HB* [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
  }
  return [list $count $area]
}

# Pins of data nets over a slew at the slow corner; clock pins have their
# own 60 ps limit and are left out
proc data_pins_over {limit_ps} {
  set count 0
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      incr count
    }
  }
  return [list $count $worst]
}

# Endpoints with hold slack below a margin, over both corners
set path_limit 100000

proc hold_endpoints_under {margin_ps} {
  global path_limit
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps \
                  -group_path_count $path_limit -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  if {[dict size $endpoints] >= $path_limit} {
    error "hold endpoints reached the search limit of $path_limit"
  }
  return [dict size $endpoints]
}

set figures [placement_figures]
lassign [hold_cell_area] hold_count hold_area
set share [expr {$hold_area / [dict get $figures cell_area_um2]}]
dict set figures hold_cells       $hold_count
dict set figures hold_area_um2    [format %.1f $hold_area]
dict set figures hold_area_share  [format %.4f $share]
dict set figures hold_area_limit  $hold_limit

foreach mode {func shift} {
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  lassign [data_pins_over $b0_slew_ps] over worst
  dict set figures ${mode}_pins_over_${b0_slew_ps}_ps $over
  dict set figures ${mode}_worst_data_slew_ps [format %.1f $worst]
  dict set figures ${mode}_hold_under_${b0_hold_extra_ps}_ps [hold_endpoints_under $b0_hold_extra_ps]
}

set channel [open $out_path w]
dict for {key value} $figures {
  puts $channel [format "%-28s %s" $key $value]
}
close $channel
puts "measure: written $out_path"

if {$share > $hold_limit} {
  error [format "hold cells take %.2f%% of cell area, over the limit of %.0f%%" \
    [expr {100 * $share}] [expr {100 * $hold_limit}]]
}
