# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/block_registers.tcl

set stage    $::env(STAGE)
set odb      [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/$stage.odb"}]
set failures {}

# Targets
set start_utilisation    0.53
set utilisation_slack    0.01
set placed_utilisation   0.65
set lane_channel_limit   12.0
set block_register_limit 10.0
set chain_search_depth   128
set top_layers           {dle_lane M6 dle_top M7}
set layer_order          {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

read_db $odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ============================================================================
# Utilisation
# ============================================================================

lassign [std_cell_figures] std_area
set utilisation [expr {$std_area / [free_core_area]}]
if {$design eq "dle_lane"} {
  if {$stage eq "2_floorplan"} {
    if {abs($utilisation - $start_utilisation) > $utilisation_slack} {
      fail [format "utilisation %.3f at the floorplan, target %.2f" $utilisation $start_utilisation]
    }
  } elseif {$utilisation > $placed_utilisation} {
    fail [format "utilisation %.3f after placement, over %.2f" $utilisation $placed_utilisation]
  }
}

# ============================================================================
# Macros: keep-outs and orientation
# ============================================================================

set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [ord::microns_to_dbu $macro_halo]

set west_column {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  set x [[$inst getBBox] xMin]
  if {![dict exists $west_column $master] || $x < [dict get $west_column $master]} {
    dict set west_column $master $x
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Keep-out around the macro
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
        && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no keep-out of $macro_halo um"
  }

  # Orientation: SRAMs stand in two columns with their pin edges (west in
  # R0) facing the logic between them; upper lanes face south, lower lanes
  # north
  if {[string match fakeram* [$master getName]]} {
    set wanted [expr {[$box xMin] == [dict get $west_column [$master getName]] ? "MY" : "R0"}]
  } else {
    set wanted [expr {$centre_y > $core_centre_y ? "R0" : "MX"}]
  }
  if {$orient ne $wanted} {
    fail "macro $name is $orient, its pins need $wanted"
  }
}

# Standard cells outside the keep-outs, once legal
set legal [expr {$stage ni {2_floorplan 3_global_place}}]
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} continue
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "cell [$inst getName] lies in the keep-out of [[$blockage getInstance] getName]"
    }
  }
}

# ============================================================================
# Lane channels at the top
# ============================================================================

if {$design eq "dle_top"} {
  foreach {left right} {u_lane0 u_lane1 u_lane2 u_lane3} {
    set gap [expr {[microns [[[$block findInst $right] getBBox] xMin]] \
                 - [microns [[[$block findInst $left] getBBox] xMax]]}]
    if {$gap > $lane_channel_limit} {
      fail [format "channel between %s and %s is %.2f um, over %.0f" $left $right $gap $lane_channel_limit]
    }
  }
}

# ============================================================================
# Per-lane registers next to their lanes, once placed
# ============================================================================

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$stage ne "2_floorplan"} {
  set held 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![matches_any $name $block_registers]} continue
    set pin [block_pin_driven_by $inst]
    if {$pin eq "NULL"} {
      fail "register $name drives no block pin"
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    lassign [box_centre [$pin getBBox]] pin_x pin_y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $block_register_limit} {
      fail [format "register %s is %.1f um from its pin on %s, over %.0f" \
        $name $distance [[$pin getInst] getName] $block_register_limit]
    }
    incr held
  }
  if {[llength $block_registers]} {
    puts "check: $held per-lane registers next to their lanes"
  }
}

# ============================================================================
# Pins: edge, layer and grouping
# ============================================================================

proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  return right
}

proc check_pin_groups {edge layer groups} {
  set spans {}
  foreach {group patterns} $groups {
    set low  ""
    set high ""
    foreach name [ports_matching $patterns] {
      set bterm [[ord::get_db_block] findBTerm $name]
      set pins [$bterm getBPins]
      if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
      }
      if {[pin_edge $bterm] ne $edge} {
        fail "pin $name is on the [pin_edge $bterm] edge, not $edge"
      }
      set box [[lindex $pins 0] getBBox]
      foreach shape [[lindex $pins 0] getBoxes] {
        if {[[$shape getTechLayer] getName] ne $layer} {
          fail "pin $name is on [[$shape getTechLayer] getName], not $layer"
        }
      }
      set along [expr {$edge in {bottom top} ? [$box xMin] : [$box yMin]}]
      if {$low eq "" || $along < $low}   { set low $along }
      if {$high eq "" || $along > $high} { set high $along }
    }
    lappend spans [list $low $high $group]
  }
  set previous_high ""
  foreach span $spans {
    lassign $span low high group
    if {$previous_high ne "" && $low <= $previous_high} {
      fail "pin group $group overlaps the group before it on the $edge edge"
    }
    set previous_high $high
  }
}

if {$design eq "dle_lane"} {
  check_pin_groups bottom $pin_layer $pin_groups
} else {
  check_pin_groups left $west_pin_layer $west_pin_groups
  check_pin_groups bottom $south_pin_layer [concat $west_scan_pin_groups $channel_scan_pin_groups $south_logic_pin_groups]
}

# ============================================================================
# Routing layers
# ============================================================================

set top_layer [dict get $top_layers $design]
set top_index [lsearch $layer_order $top_layer]
set signal_top [lindex [split $signal_layers -] 1]
if {[lsearch $layer_order $signal_top] > $top_index} {
  fail "signal routing reaches $signal_top, above $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      if {[lsearch $layer_order [$layer getName]] > $top_index} {
        fail "grid of [$net getName] reaches [$layer getName], above $top_layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[lsearch $layer_order [[$shape getTechLayer] getName]] > $top_index} {
        fail "pin [$bterm getName] is above $top_layer"
      }
    }
  }
}

# ============================================================================
# Scan chains, once stitched
# ============================================================================

# The next link of a chain from a net: a scan flop's SI, or the chain's
# output port, through the buffers that repair adds. At the top a hop across
# the die takes more than 30 of them.
proc next_link {net out_name} {
  global chain_search_depth
  set nets [list $net]
  for {set depth 0} {$depth < $chain_search_depth && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return PORT
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

proc chain_members {number} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set members {}
  while {[llength $members] < 100000} {
    set link [next_link $net "scan_out\[$number\]"]
    if {$link eq "PORT"} {
      return [list $members 1]
    }
    if {$link eq ""} {
      return [list $members 0]
    }
    lappend members $link
    set net [[$link findITerm QN] getNet]
  }
  return [list $members 0]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched [expr {$stage ne "2_floorplan"}]
if {$stitched} {
  set chained 0
  dict for {clock numbers} $scan_chains {
    foreach number $numbers {
      lassign [chain_members $number] members closed
      if {!$closed} {
        fail "chain $number does not reach scan_out\[$number\]"
      }
      foreach inst $members {
        set net [[$inst findITerm CLK] getNet]
        if {[clock_root [$inst findITerm CLK]] ne $clock} {
          fail "chain $number holds [$inst getName], not clocked by $clock"
          break
        }
      }
      set last [lindex $members end]
      if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fail "chain $number ends on the synchroniser stage [$last getName]"
      }
      incr chained [llength $members]
      puts "check: chain $number on $clock, [llength $members] flops"
    }
  }
  if {$chained != $scan_flops} {
    fail "$chained flops in chains, $scan_flops scan flops placed"
  }
  set expected [llength [concat {*}[dict values $scan_chains]]]
  puts "check: $expected chains, $chained of $scan_flops scan flops"
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "check: utilisation %.3f" $utilisation]
foreach failure [lrange $failures 0 49] {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: $design $stage has [llength $failures] failures"
  exit 1
}
puts "check_floorplan: $design $stage passes"
