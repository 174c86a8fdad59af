# ============================================================================
# eco.tcl : timing ECO on the routed database of a level
# ============================================================================
#
# Mends the last setup, slew and hold misses that the extracted parasitics
# of the routed layout show, and the router's last markers. Setup: cells on
# failing paths swap to their SLVT twins, which have the same footprint and
# pins, so no wire changes. Slew: the drivers of pins near the limit swap
# the same way. Hold: a delay cell goes in front of each failing endpoint,
# and only those cells move. With delay cells or markers left by the route
# stage, every signal net is routed again from a new global route.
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
# Slew is mended to this much under the SDC's data limit, since sign-off's
# extraction reads a few ps apart from the flow's
set eco_slew_margin_ps 8
set data_slew_limit_ps 100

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

# Pins over a slew limit at any corner, from the timer's check report
# The report's rows are pin, limit, slew and slack; a row that does not
# parse stops the stage.
proc slew_violator_pins {limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line]
        || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: slew report line not parsed: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Driver instance of the net on a pin
proc pin_net_driver {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Drivers of the pins near the slew limit swap to their SLVT twins
# A driver met twice, or already SLVT, is counted once.
proc swap_slow_drivers {limit_ps} {
  set drivers {}
  foreach pin [slew_violator_pins $limit_ps] {
    set inst [pin_net_driver $pin]
    if {$inst eq "NULL"} {
      puts "eco: slew at $pin not mended: its net has no driving cell"
      continue
    }
    dict set drivers [$inst getName] $inst
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      puts "eco: slew behind $name not mended: it is SLVT already"
      continue
    }
    set twin [slvt_twin $master]
    if {$twin eq "NULL" || [$master isSequential]} {
      puts "eco: slew behind $name not mended: no SLVT twin"
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  return $swapped
}

# Nets named in a detailed router's marker report
proc marker_nets {path} {
  set names {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $channel
  set nets {}
  foreach name [lsort -unique $names] {
    # The database keeps a hierarchical name's escapes, as the report does
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: marker net $name not in the database"
    }
    lappend nets $net
  }
  return $nets
}

# Wires of every signal net, so that the router starts again from the new
# global route's guides
# Routing only the touched nets stopped the router in its first pass with
# DRT-1231 (no access point) on the scan-enable pin of a flop far from them,
# twice on run D's routed lane; the error ends the session, so it cannot be
# caught and retried.
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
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

# Slew, in the functional mode; the limit comes back with the constraints
set slew_swaps [swap_slow_drivers [expr {$data_slew_limit_ps - $eco_slew_margin_ps}]]
puts "eco: $slew_swaps drivers swapped to SLVT for slew"
timed_mode func

# Hold in both modes; the margin is the flow's, over the SDC's uncertainty
set touched [delay_hold_endpoints func $hold_margin_ps $eco_rounds $eco_paths $eco_hold_cell 0]
set touched [concat $touched [delay_hold_endpoints shift $hold_margin_ps $eco_rounds $eco_paths \
  $eco_hold_cell [llength $touched]]]
puts "eco: [llength $touched] hold delay cells"
timed_mode func

# The route stage's markers call for routing again
set route_drc_report [report_file 7_route.drc.rpt]
set rerouted_nets [marker_nets $route_drc_report]
puts "eco: [llength $rerouted_nets] nets in the route stage's markers"

# Legal places for the delay cells only, and new routes for their nets
if {[llength $touched] || [llength $rerouted_nets]} {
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
  puts "eco: wires of [destroy_signal_wires] signal nets destroyed"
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
dict set figures slew_swaps $slew_swaps
dict set figures marker_nets [llength $rerouted_nets]
dict set figures hold_delay_cells [llength $touched]
dict for {key value} $before {
  dict set figures before_$key $value
}
write_figures 7_eco $figures
