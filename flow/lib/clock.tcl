# ============================================================================
# clock.tcl : corners, macro clock leaves and clock figures
# ============================================================================

# Views of several corners, for repair and reports after the tree. The
# first corner named is the slow one.
proc read_corner_views {corners} {
  global macro_masters block_libs platform_dir
  # The kit's cells carry timing groups on output pins, which the timer skips
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [std_cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
    foreach lib [dict get $block_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc restore_stage_corners {name corners} {
  global build_dir
  read_corner_views $corners
  read_db $build_dir/$name.odb
  set_wire_models
  read_constraints func
}

# Clock pins of hardened macros on one net, as {instance pin} pairs
proc macro_clock_pins {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  return [lsort -dictionary -index 0 $found]
}

# The tree builder puts macros on a tree of their own, balanced apart from
# the registers. Their clock pins are taken off the net before the tree is
# built and hung on the register tree after it.
proc detach_macro_clocks {net_name} {
  set pins [macro_clock_pins $net_name]
  set block [ord::get_db_block]
  foreach pair $pins {
    lassign $pair inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
  }
  return $pins
}

# Buffers of the tree that no clock gate lies ahead of, by a walk from
# the clock's root net through buffers only
proc ungated_tree_buffers {net_name} {
  set block   [ord::get_db_block]
  set pending [list [$block findNet $net_name]]
  set found   {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      # Dummy loads that balance the tree drive nothing
      set output [[output_iterm $inst] getNet]
      if {$output eq "NULL"} continue
      lappend found $inst
      lappend pending $output
    }
  }
  return $found
}

# Late rise arrival of the clock at a pin, in ps, at the slow corner
# The path iterator does not update timing, so a slack query comes first.
proc clock_arrival_ps {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no propagated clock reaches $pin_name"
  }
  return $latest
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers, by instance name, macros left out
proc register_clock_pins {} {
  global macro_masters
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macro_masters} continue
    dict set found [get_full_name $inst] [get_full_name $pin]
  }
  return $found
}

# Clock pins of the registers whose data reach a macro's inputs
proc driving_register_pins {inst_name clock_pins} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set found {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name]} {
      lappend found [dict get $clock_pins $name]
    }
  }
  if {![llength $found]} {
    error "no register drives $inst_name"
  }
  return $found
}

# Location beside a macro pin, just outside the keep-out of the macro edge
# nearest the pin: the SRAMs' pins lie on a side edge, a lane's on its south
# or north edge
proc beside_macro_pin {inst_name pin_name halo} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set macro_box [$inst getBBox]
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [ord::microns_to_dbu [expr {$halo + 1.0}]]
  set to_west  [expr {$pin_x - [$macro_box xMin]}]
  set to_east  [expr {[$macro_box xMax] - $pin_x}]
  set to_south [expr {$pin_y - [$macro_box yMin]}]
  set to_north [expr {[$macro_box yMax] - $pin_y}]
  set x $pin_x
  set y $pin_y
  if {min($to_south, $to_north) < min($to_west, $to_east)} {
    if {$to_north < $to_south} {
      set y [expr {[$macro_box yMax] + $step}]
    } else {
      set y [expr {[$macro_box yMin] - $step}]
    }
  } elseif {$to_east < $to_west} {
    set x [expr {[$macro_box xMax] + $step}]
  } else {
    set x [expr {[$macro_box xMin] - $step}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Output nets of the ungated tree with their arrival and place
proc tree_taps {net_name} {
  set taps {}
  foreach inst [ungated_tree_buffers $net_name] {
    set output [output_iterm $inst]
    set arrival [clock_arrival_ps "[$inst getName]/[[$output getMTerm] getName]"]
    lassign [$inst getLocation] x y
    lappend taps [list [[$output getNet] getName] $arrival \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $taps
}

# Tap whose arrival, plus the wire to the leaf and the leaf's own delay,
# comes nearest a target, with that predicted error. Taps beyond a reach
# are left out, as a long leaf wire adds slew.
proc nearest_tap {taps target_ps leaf_delay_ps location ps_per_um reach_um} {
  lassign $location leaf_x leaf_y
  set best ""
  set best_error ""
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance > $reach_um} continue
    set predicted [expr {$arrival + $ps_per_um * $distance + $leaf_delay_ps}]
    set error [expr {abs($predicted - $target_ps)}]
    if {$best_error eq "" || $error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no clock tap within $reach_um um of $location"
  }
  return [concat [lrange $best 0 1] $best_error]
}

# Leaf buffer between a tap net and a macro clock pin
# Leaf buffer between a tap net and a macro clock pin, made in the
# database: insert_buffer left the parasitics estimator inconsistent here
# (EST-0104).
proc hang_macro_clock {inst_name pin_name tap_net leaf_buffer leaf_name location} {
  set block [ord::get_db_block]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] $leaf_name]
  set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [$block findNet $tap_net]
  [$leaf findITerm Y] connect $leaf_net
  [[$block findInst $inst_name] findITerm $pin_name] connect $leaf_net
  lassign $location x y
  $leaf setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $leaf setPlacementStatus PLACED
  return $leaf_name
}

# Leaf input moved to another tap
proc move_leaf {leaf_name tap_net} {
  set block [ord::get_db_block]
  set input [[$block findInst $leaf_name] findITerm A]
  $input disconnect
  $input connect [$block findNet $tap_net]
}

# Each macro clock pin on its own leaf, planned to arrive a lead before the
# mean arrival at the registers that drive the macro. The first pick takes
# an estimated leaf delay; a leaf that misses its target by more than the
# tolerance then moves, by its measured own delay, for a few rounds, and
# only to a tap that is predicted to come nearer.
proc hang_macro_clocks {pins clock_net settings} {
  dict with settings {}
  set clock_pins [register_clock_pins]
  set taps [tree_taps $clock_net]
  set plan {}
  set index 0
  foreach pair $pins {
    lassign $pair inst_name pin_name
    set arrivals {}
    foreach pin [driving_register_pins $inst_name $clock_pins] {
      lappend arrivals [clock_arrival_ps $pin]
    }
    set registers_ps [mean $arrivals]
    set target_ps [expr {$registers_ps - $lead_ps}]
    set location [beside_macro_pin $inst_name $pin_name $halo_um]
    lassign [nearest_tap $taps $target_ps $leaf_delay_ps $location $ps_per_um $reach_um] tap_net tap_ps
    set leaf [hang_macro_clock $inst_name $pin_name $tap_net $leaf_buffer \
      ${leaf_prefix}_$index $location]
    dict set plan $inst_name [dict create pin $pin_name leaf $leaf location $location \
      registers [llength $arrivals] registers_ps $registers_ps target_ps $target_ps \
      tap $tap_net tap_ps $tap_ps moves 0]
    incr index
  }

  for {set round 0} {$round < $move_rounds} {incr round} {
    estimate_parasitics -placement
    dict for {inst_name entry} $plan {
      dict with entry {}
      set arrival [clock_arrival_ps $inst_name/$pin]
      if {abs($arrival - $target_ps) <= $tolerance_ps} continue
      set measured_delay [expr {$arrival - [clock_arrival_ps $leaf/A]}]
      lassign [nearest_tap $taps $target_ps $measured_delay $location $ps_per_um $reach_um] \
        tap_net tap_ps predicted_error
      if {$predicted_error >= abs($arrival - $target_ps)} continue
      move_leaf $leaf $tap_net
      dict set plan $inst_name tap $tap_net
      dict set plan $inst_name tap_ps $tap_ps
      dict set plan $inst_name moves [expr {$moves + 1}]
    }
  }
  estimate_parasitics -placement
  return $plan
}

# Macro clock pins hung by master: macro_leaves maps each master to the
# settings of its leaves. A pin whose master has no settings is an error.
proc hang_macro_clocks_by_master {pins clock_net macro_leaves} {
  set block [ord::get_db_block]
  set groups {}
  foreach pair $pins {
    set master [[[$block findInst [lindex $pair 0]] getMaster] getName]
    if {![dict exists $macro_leaves $master]} {
      error "no clock leaf settings for macro master $master"
    }
    dict lappend groups $master $pair
  }
  set plan {}
  dict for {master group} $groups {
    set settings [dict get $macro_leaves $master]
    dict set settings leaf_prefix [dict get $settings leaf_prefix]_$master
    set plan [dict merge $plan [hang_macro_clocks $group $clock_net $settings]]
  }
  return $plan
}

# Register clock pins over a slew, at the slow corner
proc slow_clock_pins {clock_pins limit_ps} {
  set found {}
  dict for {inst_name pin} $clock_pins {
    if {[get_property [get_pins $pin] slew_max] > $limit_ps} {
      lappend found $pin
    }
  }
  return $found
}

# A leaf buffer beside each register clock pin over the slew limit
# Legalisation after hold repair can move a register far from the tree's
# leaf that the tree builder gave it, and its long leaf wire then breaks
# the clock slew limit. The buffer shortens that wire.
proc buffer_slow_clock_pins {clock_pins limit_ps leaf_buffer} {
  set index 0
  foreach pin [slow_clock_pins $clock_pins $limit_ps] {
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    insert_buffer -buffer_cell $leaf_buffer -load_pins [get_pins $pin] \
      -buffer_name clock_slew_leaf_$index -net_name clock_slew_leaf_net_$index \
      -location [list $x $y]
    incr index
  }
  return $index
}

# Spread and insertion of the clock at the registers, in ps
proc register_clock_figures {clock_pins} {
  set arrivals {}
  dict for {inst_name pin} $clock_pins {
    lappend arrivals [clock_arrival_ps $pin]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  return [dict create \
    registers        [llength $arrivals] \
    insertion_min_ps [format %.1f $earliest] \
    insertion_max_ps [format %.1f $latest] \
    insertion_mean_ps [format %.1f [mean $arrivals]] \
    skew_ps          [format %.1f [expr {$latest - $earliest}]]]
}

# Worst slack of one corner, in ps: min for hold, max for setup
proc corner_slack_ps {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}

# Count and area of the instances not in an earlier list
proc added_cell_figures {before} {
  set known {}
  foreach name $before {
    dict set known $name 1
  }
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
  }
  return [list $count $area]
}

# Clock pins over the slew limit at the slow corner
proc clock_slew_misses {clock_pins limit_ps} {
  set misses 0
  set worst 0.0
  dict for {inst_name pin} $clock_pins {
    set slew [get_property [get_pins $pin] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      incr misses
    }
  }
  return [list $misses $worst]
}

# Clock figures of the registers and of each SRAM leaf
proc write_clock_report {path plan clock_pins slew_limit_ps} {
  set channel [open $path w]
  puts $channel "Registers, late arrival at SS (ps)"
  dict for {key value} [register_clock_figures $clock_pins] {
    puts $channel [format "  %-18s %s" $key $value]
  }
  lassign [clock_slew_misses $clock_pins $slew_limit_ps] misses worst
  puts $channel [format "  %-18s %.1f" worst_slew_ps $worst]
  puts $channel [format "  %-18s %d" over_${slew_limit_ps}_ps $misses]
  puts $channel ""
  puts $channel "SRAM clock pins, late arrival at SS (ps)"
  puts $channel [format "  %-40s %5s %9s %8s %8s %8s %7s %5s" \
    instance regs registers target arrival offset slew moves]
  dict for {inst_name entry} $plan {
    set pin $inst_name/[dict get $entry pin]
    set arrival [clock_arrival_ps $pin]
    set slew [get_property [get_pins $pin] slew_max]
    puts $channel [format "  %-40s %5d %9.1f %8.1f %8.1f %8.1f %7.1f %5d" $inst_name \
      [dict get $entry registers] [dict get $entry registers_ps] [dict get $entry target_ps] \
      $arrival [expr {$arrival - [dict get $entry registers_ps]}] $slew [dict get $entry moves]]
  }
  close $channel
}
