# ============================================================================
# eco.tcl : timing ECO on the routed database of a level
# ============================================================================
#
# Mends the last setup and hold misses that the extracted parasitics of the
# routed layout show. Setup: cells on failing paths swap to their SLVT
# twins, which have the same footprint and pins, so no wire changes. Hold:
# a delay cell goes in front of each failing endpoint; only those cells
# move, and only the nets that they touch are routed again.
#
# The resizer is not used here: on a database with detailed wires it
# stopped with EST-0104 (inconsistent parasitics state), whether timing
# came from the extracted SPEF or from a new global route.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$level/clock.tcl

set eco_rounds         4
set eco_paths          200
set eco_hold_cell      HB1xp67_ASAP7_75t_L

# Routed database with its extracted parasitics at both corners
restore_stage_corners 7_route $repair_corners
set_routing_resources $signal_layers $clock_layers

proc timed_mode {mode} {
  global build_dir repair_corners
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

timed_mode func
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/7_route.spef
}
set before [corner_timing_figures 7_eco_before]

# SLVT twin of an LVT standard cell, or NULL
proc slvt_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster [string range $name 0 end-1]SL]
}

# Failing setup paths, worst first, as lists of instance pins
proc failing_setup_paths {count} {
  return [find_timing_paths -path_delay max -slack_max 0 -group_path_count $count -sort_by_slack]
}

# Swap the LVT cells of failing setup paths to SLVT, a round at a time,
# until no path fails or no cell is left to swap
proc swap_setup_paths {rounds count} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [failing_setup_paths $count]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set twin [slvt_twin [$inst getMaster]]
        if {$twin eq "NULL" || [[$inst getMaster] isSequential]} continue
        $inst swapMaster $twin
        incr changed
      }
    }
    incr swapped $changed
    if {!$changed} break
  }
  return $swapped
}

# Failing hold endpoints of the current mode, at any corner, as pins
proc failing_hold_endpoints {margin_ps count} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps \
                  -group_path_count $count -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    lappend pins [get_full_name $pin]
  }
  return [lsort -unique $pins]
}

# A delay cell between an endpoint and its net, beside the endpoint, made
# in the database
proc delay_endpoint {pin_name cell_name index} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] eco_hold_$index]
  set new_net [odb::dbNet_create $block eco_hold_net_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return [list $inst $net $new_net]
}

# Delay cells for hold in one mode, rounds until none fails
proc delay_hold_endpoints {mode margin_ps rounds count cell_name first_index} {
  timed_mode $mode
  set index $first_index
  set touched {}
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [failing_hold_endpoints $margin_ps $count]
    if {![llength $pins]} break
    foreach pin $pins {
      lassign [delay_endpoint $pin $cell_name $index] inst net new_net
      lappend touched [list $inst $net $new_net]
      incr index
    }
  }
  return $touched
}

# Setup by threshold swaps, in the functional mode
set swapped [swap_setup_paths $eco_rounds $eco_paths]
puts "eco: $swapped cells swapped to SLVT"

# Hold in both modes; the margin is the flow's, over the SDC's uncertainty
set touched [delay_hold_endpoints func $hold_margin_ps $eco_rounds $eco_paths $eco_hold_cell 0]
set touched [concat $touched [delay_hold_endpoints shift $hold_margin_ps $eco_rounds $eco_paths \
  $eco_hold_cell [llength $touched]]]
puts "eco: [llength $touched] hold delay cells"
timed_mode func

# Legal places for the delay cells only, and new routes for their nets
if {[llength $touched]} {
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach entry $touched {
    foreach net [lrange $entry 1 2] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  global_route
  set drc_report [report_file 7_eco.drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
} else {
  set drc_report ""
}
save_stage 7_eco

# Extraction and figures
extract_routed_parasitics $build_dir/7_eco.spef $repair_corners
set figures [placement_figures]
set figures [dict merge $figures [corner_timing_figures 7_eco]]
dict set figures drc [expr {$drc_report eq "" ? 0 : [drc_count $drc_report]}]
dict set figures slvt_swaps $swapped
dict set figures hold_delay_cells [llength $touched]
dict for {key value} $before {
  dict set figures before_$key $value
}
write_figures 7_eco $figures
