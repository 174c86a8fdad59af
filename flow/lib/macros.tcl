# ============================================================================
# macros.tcl : macro lookup, placement and keep-outs
# ============================================================================

# Macro origins sit on the site grid in x, and on 2.16 um in y, a common
# multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so the
# SRAM pins lie on M4 tracks.
set macro_grid_x 0.054
set macro_grid_y 2.16

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Instances of one master, in name order
proc macros_of_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no instance of $master in [[ord::get_db_block] getName]"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a macro by its lower-left corner, snapped down in x and up in y
proc place_macro_at {name x y orientation} {
  global macro_grid_x macro_grid_y
  set x [snap_down $x $macro_grid_x]
  set y [snap_up $y $macro_grid_y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  return [list $x $y]
}

# Keep-out of standard cells around every placed macro
proc add_macro_keepouts {halo} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $inst
  }
}

# Full placement and routing blockage over a region, for a notch
proc block_region {x0 y0 x1 y1 layers} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set lx [ord::microns_to_dbu $x0]
  set ly [ord::microns_to_dbu $y0]
  set ux [ord::microns_to_dbu $x1]
  set uy [ord::microns_to_dbu $y1]
  odb::dbBlockage_create $block $lx $ly $ux $uy
  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] $lx $ly $ux $uy
  }
}
