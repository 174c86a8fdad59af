# ============================================================================
# measure_final.tcl : the project's own figures of a level's final layout
# ============================================================================
#
# Reads the final database and its extracted parasitics at SS and FF and
# writes, per level:
# - standard-cell utilisation of the core less its blockages (the older
#   figure), and of the placeable area: the core's polygon (the top's L)
#   less macros, their halos and placement blockages;
# - SLVT share, hold-cell share of cell area against its limit, and the
#   hold cells by origin: tree stage, global route, each ECO round;
# - for B0 (DR-9), in both modes, the data pins over 70 ps and over the
#   ECO's 62 ps, and the endpoints with less hold slack than the 5 ps that
#   B0's larger uncertainty takes; and the standard cells that B0's ECO
#   would touch for them (the drivers of pins over 62 ps and a cell for
#   each short endpoint), against the 3% of a level's standard cells that
#   B0 may change (specification, section 9).
# A hold share or a B0 share over its limit, or a missing input, fails the
# run.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/$level/clock.tcl

# A limit from the environment may tighten a limit, never loosen it
proc tighter_limit {name limit} {
  if {![info exists ::env($name)]} {
    return $limit
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value > $limit} {
    error "$name '$value' is no tighter than $limit"
  }
  return $value
}

set b0_slew_ps        70
# The ECO mends slew to B0's limit less its own margin (eco_slew_margin_ps
# in the ECO stage, 8 ps): every driver of a pin over 62 ps is touched.
# Lane B0's first round swapped 623 drivers where the 70 ps count had
# given 180 (runs/lane_final.rst, section 9).
set b0_eco_slew_ps    62
set b0_hold_extra_ps  5
set hold_limit        [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : $hold_area_limit}]
# Specification, section 9: B0 adds, resizes or moves at most 3% of a
# level's standard cells
set b0_touch_limit    [tighter_limit B0_TOUCH_LIMIT 0.03]
set slow_corner       SS
# Stages whose hold cells are told apart: the tree stage and global route
set tree_stage        5_cts
set route_stage       6_grt
set out_path          $build_dir/reports/final.measure

foreach path [list $build_dir/final.odb $build_dir/final.spef \
                $build_dir/$tree_stage.odb $build_dir/$route_stage.odb] {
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
proc is_hold_cell {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc hold_cell_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_cell $inst]} continue
    set area [expr {$area + [master_area [$inst getMaster]]}]
    incr count
  }
  return [list $count $area]
}

# ============================================================================
# Hold cells by origin
# ============================================================================

# Names of the hold cells of an earlier stage's database, read apart from
# the final one
proc stage_hold_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "no design in $path"
  }
  set names {}
  foreach inst [[$chip getBlock] getInsts] {
    if {[is_hold_cell $inst]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

# Origin of a final hold cell: the tree stage if that stage's database has
# it, else global route if that one has it, else the ECO round that names
# its cells TAG_hold_N (eco, eco2)
proc hold_origin {name tree_cells route_cells} {
  if {[dict exists $tree_cells $name]} {
    return tree_stage
  }
  if {[dict exists $route_cells $name]} {
    return global_route
  }
  if {[regexp {^(eco[0-9]*)_hold_[0-9]+$} $name -> tag]} {
    return ${tag}_round
  }
  return other
}

# Count and area of the final hold cells, by origin
proc hold_cells_by_origin {tree_cells route_cells} {
  set origins [dict create tree_stage {0 0.0} global_route {0 0.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_cell $inst]} continue
    set origin [hold_origin [$inst getName] $tree_cells $route_cells]
    if {![dict exists $origins $origin]} {
      dict set origins $origin {0 0.0}
    }
    lassign [dict get $origins $origin] count area
    dict set origins $origin [list [expr {$count + 1}] [expr {$area + [master_area [$inst getMaster]]}]]
  }
  return $origins
}

# ============================================================================
# Placeable area
# ============================================================================

# Corners of the core's polygon, in dbu. The database gives a point at
# every row edge; repeated points and points on a straight run are dropped.
proc core_corners {} {
  set points [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
  set all {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set xy [list [$point getX] [$point getY]]
    if {$xy ne [lindex $all end]} {
      lappend all $xy
    }
  }
  if {[lindex $all 0] eq [lindex $all end]} {
    set all [lrange $all 0 end-1]
  }
  set count [llength $all]
  set corners {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $all [expr {($i + $count - 1) % $count}]] x0 y0
    lassign [lindex $all $i] x1 y1
    lassign [lindex $all [expr {($i + 1) % $count}]] x2 y2
    if {($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2)} continue
    lappend corners [list $x1 $y1]
  }
  if {[llength $corners] < 4} {
    error "core polygon of [llength $corners] corners"
  }
  return $corners
}

# A point inside a polygon, by the crossings of a ray towards +x. The
# points tested lie between the polygon's coordinates, never on an edge.
proc inside_polygon {x y corners} {
  set inside 0
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {($i + 1) % $count}]] x1 y1
    if {$x0 != $x1 || $x0 < $x} continue
    if {($y0 < $y) != ($y1 < $y)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc inside_any_box {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Boxes where no standard cell may stand, in dbu: each macro with its halo,
# and each hard placement blockage. Soft blockages keep out global
# placement only, and are counted apart.
proc placement_keepouts {halo_um} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $halo_um]
  set boxes {}
  set soft 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $boxes $soft]
}

# Area of the rows, in um2: the placer's own reading of the same area, cut
# at the macro halos on the site grid
proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# Core and placeable area in um2. The plane is cut at every coordinate of
# the core and of the keep-outs; each cell of that grid lies wholly inside
# or outside each shape, so its centre decides.
proc placeable_area {halo_um} {
  set corners [core_corners]
  lassign [placement_keepouts $halo_um] boxes soft
  set xs {}
  set ys {}
  foreach corner $corners {
    lappend xs [lindex $corner 0]
    lappend ys [lindex $corner 1]
  }
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set core 0.0
  set free 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set x [expr {($x0 + $x1) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set y [expr {($y0 + $y1) / 2.0}]
      if {![inside_polygon $x $y $corners]} continue
      set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      set core [expr {$core + $area}]
      if {![inside_any_box $x $y $boxes]} {
        set free [expr {$free + $area}]
      }
    }
  }
  set scale [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
  return [dict create corners [llength $corners] core_um2 [expr {$core / $scale}] \
    placeable_um2 [expr {$free / $scale}] soft_blockages $soft]
}

# ============================================================================
# B0 counts
# ============================================================================

# Worst slew of a pin at one corner, rise or fall, in ps; empty where the
# pin has no slew
proc pin_slew_ps {pin corner} {
  set scenes [list [sta::find_scene $corner]]
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [string trim [$vertex slew_scenes_string $edge $scenes max 0 3]]
      if {$slew eq "INF" || $slew eq ""} continue
      if {![string is double -strict $slew]} {
        error "unread slew '$slew' at [get_full_name $pin]"
      }
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Pins of data nets over a slew at the slow corner, as {count worst pins};
# clock pins have their own 60 ps limit and are left out
proc data_pins_over {limit_ps} {
  global slow_corner
  set over {}
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} continue
    set slew [pin_slew_ps $pin $slow_corner]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      lappend over $pin
    }
  }
  return [list [llength $over] $worst $over]
}

# The cell that B0 would resize or buffer for a slow pin: the driver of
# its net, named by its instance, or by the port that drives the net
proc slow_pin_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    error "slow pin [get_full_name $pin] has no net"
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} {
    return "port [get_full_name $driver]"
  }
  return [get_full_name [$driver instance]]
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
  return [dict keys $endpoints]
}

# ============================================================================
# Figures
# ============================================================================

set failures {}
set figures [placement_figures]

# Utilisation of the placeable area
set area [placeable_area $macro_halo]
dict set figures core_area_um2          [format %.1f [dict get $area core_um2]]
dict set figures core_corners           [dict get $area corners]
dict set figures placeable_area_um2     [format %.1f [dict get $area placeable_um2]]
dict set figures row_area_um2           [format %.1f [row_area]]
dict set figures soft_blockages         [dict get $area soft_blockages]
dict set figures placeable_utilisation  [format %.3f \
  [expr {[dict get $figures cell_area_um2] / [dict get $area placeable_um2]}]]

# Hold cells, in all and by origin
lassign [hold_cell_area] hold_count hold_area
set share [expr {$hold_area / [dict get $figures cell_area_um2]}]
dict set figures hold_cells       $hold_count
dict set figures hold_area_um2    [format %.1f $hold_area]
dict set figures hold_area_share  [format %.4f $share]
dict set figures hold_area_limit  $hold_limit
set origins [hold_cells_by_origin [stage_hold_cells $build_dir/$tree_stage.odb] \
  [stage_hold_cells $build_dir/$route_stage.odb]]
set origin_count 0
dict for {origin entry} $origins {
  lassign $entry count area_um2
  dict set figures hold_${origin}_cells    $count
  dict set figures hold_${origin}_area_um2 [format %.1f $area_um2]
  incr origin_count $count
}
if {$origin_count != $hold_count} {
  error "hold cells by origin add to $origin_count, not $hold_count"
}
if {$share > $hold_limit} {
  lappend failures [format "hold cells take %.2f%% of cell area, over the limit of %.0f%%" \
    [expr {100 * $share}] [expr {100 * $hold_limit}]]
}

# B0: slow data pins and short hold endpoints in each mode, and the cells
# that mending them would touch. Each slow net needs its driver resized or
# buffered, and each short endpoint at least one delay cell.
set slow_drivers {}
set eco_drivers {}
set short_endpoints {}
foreach mode {func shift} {
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  lassign [data_pins_over $b0_slew_ps] over worst pins
  dict set figures ${mode}_pins_over_${b0_slew_ps}_ps $over
  dict set figures ${mode}_worst_data_slew_ps [format %.1f $worst]
  foreach pin $pins {
    dict set slow_drivers [slow_pin_driver $pin] 1
  }
  lassign [data_pins_over $b0_eco_slew_ps] over worst pins
  dict set figures ${mode}_pins_over_${b0_eco_slew_ps}_ps $over
  foreach pin $pins {
    dict set eco_drivers [slow_pin_driver $pin] 1
  }
  set endpoints [hold_endpoints_under $b0_hold_extra_ps]
  dict set figures ${mode}_hold_under_${b0_hold_extra_ps}_ps [llength $endpoints]
  foreach endpoint $endpoints {
    dict set short_endpoints $endpoint 1
  }
}
set touched [expr {[dict size $eco_drivers] + [dict size $short_endpoints]}]
set touch_share [expr {double($touched) / [dict get $figures cells]}]
dict set figures b0_slow_net_drivers    [dict size $slow_drivers]
dict set figures b0_eco_slow_net_drivers [dict size $eco_drivers]
dict set figures b0_short_hold_endpoints [dict size $short_endpoints]
dict set figures b0_touched_cells       $touched
dict set figures b0_touched_share       [format %.4f $touch_share]
dict set figures b0_touched_limit       $b0_touch_limit
if {$touch_share > $b0_touch_limit} {
  lappend failures [format "B0 would touch %d standard cells, %.2f%% of %d, over the limit of %.1f%%" \
    $touched [expr {100 * $touch_share}] [dict get $figures cells] [expr {100 * $b0_touch_limit}]]
}

set channel [open $out_path w]
dict for {key value} $figures {
  puts $channel [format "%-28s %s" $key $value]
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel
puts "measure: written $out_path"

if {[llength $failures]} {
  error [join $failures "; "]
}
