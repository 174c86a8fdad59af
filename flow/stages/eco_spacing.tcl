# ============================================================================
# eco_spacing.tcl : named nets routed again with wider spacing
# ============================================================================
#
# A metal-only ECO on a routed top database. A net whose transition is over
# the limit because of its coupling to the wires beside it, and which has no
# room for a repeater on its run, is routed again under a non-default rule
# that doubles the spacing on the layers of its long run. No cell is added
# or moved; only the named nets lose their wires, and the detailed router
# mends the neighbours that the new wires meet.
#
# The named net, res_data[264], runs from the lane output
# u_lane2/res_data[14] about 31 um on M6 between two other nets, which give
# most of its capacitance; at normal spacing its transition at SS is over
# B0's 70 ps limit.
#
# Inputs: LEVEL, BUILD_DIR, LANE_DIR, SDC_DIR, ECO_SOURCE, ECO_STAGE.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$level/clock.tcl

# Nets routed again, and the layers on which their spacing is doubled.
# The rule keeps the default spacing on the other layers, so that the
# pins on M1 to M3 keep their access.
set spacing_nets   {res_data[264]}
set spacing_layers {M5 M6}
set spacing_rule   eco_double_spacing

set source_stage $::env(ECO_SOURCE)
set eco_stage    $::env(ECO_STAGE)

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

# Worst transition over a net's pins, in ps: the slow corner's
proc net_slew_ps {name} {
  set worst 0.0
  set pins [get_pins -quiet -of_objects [get_nets $name]]
  if {[llength $pins] < 2} {
    error "eco_spacing: net $name has [llength $pins] pins"
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return [format %.1f $worst]
}

# A rule with twice the default spacing on the given layers and the
# default spacing elsewhere
proc create_spacing_rule {name layers} {
  set block [ord::get_db_block]
  create_ndr -name $name -spacing *2
  set rule [$block findNonDefaultRule $name]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    if {[$layer getName] ni $layers} {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  return $rule
}

# The rule on each net, and its wire destroyed
# Names are looked up in the timer, which reads a bus bit as written; the
# database holds it with its brackets escaped.
proc unroute_with_rule {names rule} {
  foreach name $names {
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} {
      error "eco_spacing: no net $name"
    }
    set net [sta::sta_to_db_net $sta_net]
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_spacing: $name routed again under [$rule getName]"
  }
}

set before [corner_timing_figures ${eco_stage}_before]
set slews_before {}
foreach name $spacing_nets {
  lappend slews_before [net_slew_ps $name]
}
set worst_before [tcl::mathfunc::max {*}$slews_before]

remove_fillers
global_route -start_incremental
set rule [create_spacing_rule $spacing_rule $spacing_layers]
unroute_with_rule $spacing_nets $rule
filler_placement $fill_cells
global_connect
global_route -end_incremental
set drc_report [report_file $eco_stage.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

set left [unrouted_nets]
if {[llength $left]} {
  error "eco_spacing: [llength $left] signal nets without wires, first [[lindex $left 0] getName]"
}
save_stage $eco_stage
extract_routed_parasitics $build_dir/$eco_stage.spef $repair_corners

set figures [placement_figures]
set figures [dict merge $figures [corner_timing_figures $eco_stage]]
dict set figures drc [drc_count $drc_report]
set slews_after {}
foreach name $spacing_nets slew_before $slews_before {
  set slew_after [net_slew_ps $name]
  lappend slews_after $slew_after
  puts "eco_spacing: $name worst transition at SS $slew_before ps before, $slew_after ps after"
}
dict set figures spaced_nets  [llength $spacing_nets]
dict set figures net_slew_ps  [tcl::mathfunc::max {*}$slews_after]
dict for {key value} $before {
  dict set figures before_$key $value
}
dict set figures before_net_slew_ps $worst_before
write_figures $eco_stage $figures
