# ============================================================================
# eco_pin_delay.tcl : delay cells in front of named partition input pins
# ============================================================================
#
# A placement ECO on a routed top database. The top's ECO rounds time each
# lane through its timing view, which carries the lane's port budgets;
# flat timing of the whole top can read a top-to-lane hold path lower than
# the view does. Each pin named here gets a delay cell between its net and
# the pin, beside the net's driver; only the new cell moves, and only the
# two nets are routed again.
#
# Flat timing of B0 in the release run (commit e2c99be) read the path from
# lane_time[82] into u_lane3/time_us[10] at -1.3 ps of hold at FF, the lane
# alone at +10.6 ps, and the top's sign-off on the views no hold under
# +5.0 ps.
#
# Inputs: LEVEL, BUILD_DIR, LANE_DIR, SDC_DIR, ECO_SOURCE, ECO_STAGE.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$level/clock.tcl

# Lane input pins whose flat hold is under the margin, from flat timing
set pin_delay_pins {u_lane3/time_us[10]}
# An HB1xp67 adds about 15 to 20 ps at FF; the path needs 6.3 ps to reach
# the flow's 5 ps hold margin in flat timing
set pin_delay_cell HB1xp67_ASAP7_75t_L

set source_stage $::env(ECO_SOURCE)
set eco_stage    $::env(ECO_STAGE)
set eco_tag      [string range $eco_stage 2 end]

# Parasitics, constraints, then the parasitics again: the port budgets
# count from the mean arrival on the extracted wires
restore_stage_corners $source_stage $repair_corners
set_routing_resources $signal_layers $clock_layers
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/$source_stage.spef
}

proc destroy_net_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# Output pin of a net's driver, or NULL
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A delay cell between a pin and its net, beside the net's driver; returns
# the nets to route again
proc delay_pin {pin_name index} {
  global pin_delay_cell eco_tag
  set block [ord::get_db_block]
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    error "eco_pin_delay: no pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pins]
  set net [$iterm getNet]
  set driver [net_driver_iterm $net]
  if {$driver eq "NULL"} {
    error "eco_pin_delay: the net of $pin_name has no driver cell"
  }
  set master [[ord::get_db] findMaster $pin_delay_cell]
  set inst [odb::dbInst_create $block $master ${eco_tag}_pin_delay_$index]
  set new_net [odb::dbNet_create $block ${eco_tag}_pin_delay_net_$index]
  $new_net setSigType SIGNAL
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  $inst setLocation {*}[[$driver getInst] getLocation]
  $inst setPlacementStatus PLACED
  puts "eco_pin_delay: ${eco_tag}_pin_delay_$index in front of $pin_name, driven by [[$driver getInst] getName]"
  return [list $net $new_net]
}

set before [corner_timing_figures ${eco_stage}_before]
remove_fillers
global_route -start_incremental
set rerouted {}
set index 0
foreach pin $pin_delay_pins {
  set rerouted [concat $rerouted [delay_pin $pin $index]]
  incr index
}

# Only the new cells move in legalisation
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${eco_tag}_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
destroy_net_wires $rerouted
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental
set drc_report [report_file $eco_stage.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

set left [unrouted_nets]
if {[llength $left]} {
  error "eco_pin_delay: [llength $left] signal nets without wires, first [[lindex $left 0] getName]"
}
save_stage $eco_stage
extract_routed_parasitics $build_dir/$eco_stage.spef $repair_corners
set figures [placement_figures]
set figures [dict merge $figures [corner_timing_figures $eco_stage]]
dict set figures drc         [drc_count $drc_report]
dict set figures pin_delays  $index
dict for {key value} $before {
  dict set figures before_$key $value
}
write_figures $eco_stage $figures
