# ============================================================================
# eco_swap.tcl : a delay cell on a slow net trades places with a like cell
# ============================================================================
#
# A placement ECO on a routed database, after the timing rounds of
# eco.tcl. A hold delay cell that A0 placed far off the line from its
# driver to its load makes its nets long; where such a net stays over the
# data slew limit and the rows hold no free site near the line, the cell
# trades places with a delay cell of the same size that stands there. Both
# keep their nets and masters, so no cell is added or resized; two cells
# move. Only the nets of the two cells are routed again.
#
# In lane B0 of the release run of commit 50ce1f5, one net stayed over
# 70 ps at SS after two rounds: hold17354 (HB4xp67) at x 9.6, y 9.7 um
# drove hold15395 (HB4xp67) back west at x 1.6, y 3.5 um, at 70.25 ps,
# and hold15395 drove its register at x 11.7 um. HB4xp67 has no larger
# size, and the third round of eco.tcl found no room for a repeater there.
#
# Inputs: LEVEL, BUILD_DIR, SDC_DIR, ECO_SOURCE (stage read), ECO_STAGE
# (stage written).
#
# on_clock_net, destroy_net_wires, unrouted_nets and the slew report's
# parse repeat those of eco.tcl. Moving them to flow/lib would change the
# inputs of every stage, A0's included, and rebuild both levels; they stay
# here until the next revision's rebuild.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$level/clock.tcl

# B0's data-net transition limit (requirements, revision B0)
set swap_slew_limit_ps   70
# Delay cells that may move, and the partners they may trade with
set swap_cell_pattern    {HB*xp67_ASAP7_75t_*}
# Partners are searched within this distance of the box of the moving
# cell's pins
set swap_reach_um        2.0
# A swap is taken only where the longest of the four nets that it touches
# comes to this share of the slow net's half-perimeter or less
set swap_length_share    0.7
# Slack that the paths through both cells keep after the swap, as the
# timer predicts it: setup at SS, and hold at FF over B0's 10 ps of
# uncertainty, which the SDC holds. A delay cell's delay follows its load:
# in the first trial of this stage on lane B0, the swap that gave the
# shortest nets cut the path from time_us[10] by 17 ps at FF, and its hold
# slack from 21.5 to 4.6 ps in sign-off.
set swap_min_setup_ps    20.0
set swap_min_hold_ps     10.0
# Candidates timed per slow net, shortest longest net first
set swap_max_trials      20

set source_stage $::env(ECO_SOURCE)
set eco_stage    $::env(ECO_STAGE)

restore_stage_corners $source_stage $repair_corners
set_routing_resources $signal_layers $clock_layers
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/$source_stage.spef
}

# ----------------------------------------------------------------------------
# Slow nets
# ----------------------------------------------------------------------------

# Data nets with a pin over the limit, from the timer's slew report; a
# line that does not parse stops the stage
proc slow_data_nets {limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line]
        || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
      error "eco_swap: slew report line not parsed: $line"
    }
    set net [pin_db_net $pin]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    puts "eco_swap: $pin at $slew ps on [$net getName]"
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# Database net of a pin or a port
proc pin_db_net {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return [[sta::sta_to_db_pin $pins] getNet]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A placed delay cell on data nets only
proc is_swappable {inst} {
  global swap_cell_pattern
  if {[$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  if {![string match $swap_cell_pattern [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {![on_clock_net $inst]}]
}

# Signal nets of a cell
proc cell_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Half-perimeter of a net in dbu, with the cells in the dictionary 'moves'
# (instance to new location) counted at their new places. A pin keeps its
# offset in its cell; the flip between rows moves it by under a row's
# height, which the estimate leaves out.
proc net_length {net moves} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set inst [$iterm getInst]
    if {[dict exists $moves $inst]} {
      lassign [$inst getLocation] old_x old_y
      lassign [dict get $moves $inst] new_x new_y
      set x [expr {$x + $new_x - $old_x}]
      set y [expr {$y + $new_y - $old_y}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Box of the pins of a cell's nets, as x0 y0 x1 y1 in dbu
proc nets_box {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Worst slack in ps of the paths through a cell's input, at one corner
proc cell_slack_ps {inst min_max corner} {
  set pins [get_pins -quiet [$inst getName]/A]
  if {![llength $pins]} {
    return -1e9
  }
  set paths [find_timing_paths -through $pins -path_delay $min_max -corner $corner \
    -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Like cells within reach of a box: same size, swappable, on none of the
# given nets
proc swap_partners {mover box nets} {
  global swap_reach_um
  set reach [ord::microns_to_dbu $swap_reach_um]
  lassign $box x0 y0 x1 y1
  set width  [[$mover getMaster] getWidth]
  set height [[$mover getMaster] getHeight]
  set partners {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $mover} continue
    set master [$inst getMaster]
    if {[$master getWidth] != $width || [$master getHeight] != $height} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach} continue
    if {![is_swappable $inst]} continue
    set shared 0
    foreach net [cell_signal_nets $inst] {
      if {[lsearch -exact $nets $net] >= 0} {
        set shared 1
      }
    }
    if {!$shared} {
      lappend partners $inst
    }
  }
  return [lsort -command compare_inst_names $partners]
}

proc compare_net_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Longest half-perimeter, in dbu, of the nets of two cells if they trade
# places
proc swapped_length {mover partner} {
  set moves [dict create $mover [$partner getLocation] $partner [$mover getLocation]]
  set longest 0
  foreach net [concat [cell_signal_nets $mover] [cell_signal_nets $partner]] {
    set longest [expr {max($longest, [net_length $net $moves])}]
  }
  return $longest
}

# Worst slack in ps through either of two cells, at one corner
proc pair_slack_ps {mover partner min_max corner} {
  return [expr {min([cell_slack_ps $mover $min_max $corner], [cell_slack_ps $partner $min_max $corner])}]
}

# Setup at SS and hold at FF through two cells, with estimated wires
proc estimated_pair_slacks {mover partner} {
  estimate_parasitics -placement
  return [list [pair_slack_ps $mover $partner max SS] [pair_slack_ps $mover $partner min FF]]
}

# Slack predicted after a swap: the extracted slack now, plus the change
# that estimated wires give for the swap. The swap is undone before the
# return.
proc predicted_pair_slacks {mover partner extracted} {
  set before [estimated_pair_slacks $mover $partner]
  swap_places $mover $partner 0
  set after [estimated_pair_slacks $mover $partner]
  swap_places $mover $partner 0
  lassign $extracted setup hold
  return [list [expr {$setup + [lindex $after 0] - [lindex $before 0]}] \
               [expr {$hold + [lindex $after 1] - [lindex $before 1]}]]
}

# Candidate swaps for a slow net, as mover, partner and longest net after
# the swap, shortest first (lsort keeps the order of equals): movers on the
# net, partners near their nets, within the share
proc swap_candidates {net} {
  global swap_length_share
  set limit [expr {$swap_length_share * [net_length $net {}]}]
  set found {}
  foreach iterm [$net getITerms] {
    set mover [$iterm getInst]
    if {![is_swappable $mover]} continue
    set nets [cell_signal_nets $mover]
    foreach partner [swap_partners $mover [nets_box $nets] $nets] {
      set length [swapped_length $mover $partner]
      if {$length <= $limit} {
        lappend found [list $mover $partner $length]
      }
    }
  }
  return [lsort -integer -index 2 $found]
}

# The best swap for a slow net, as mover and partner, or an empty list:
# the one that leaves the shortest longest net among the candidates whose
# predicted slacks stay within the limits. The timer's parasitics are the
# extracted ones again on return.
proc best_swap {net} {
  global swap_min_setup_ps swap_min_hold_ps swap_max_trials build_dir source_stage repair_corners
  set candidates [lrange [swap_candidates $net] 0 [expr {$swap_max_trials - 1}]]
  # The extracted slacks are read before any estimate replaces them
  set timed {}
  foreach candidate $candidates {
    lassign $candidate mover partner length
    set now [list [pair_slack_ps $mover $partner max SS] [pair_slack_ps $mover $partner min FF]]
    lappend timed [list $mover $partner $length $now]
  }
  set best {}
  foreach candidate $timed {
    lassign $candidate mover partner length now
    lassign [predicted_pair_slacks $mover $partner $now] setup hold
    puts [format "eco_swap: %s with %s: longest net %.2f um, setup %.1f ps, hold %.1f ps predicted" \
      [$mover getName] [$partner getName] [ord::dbu_to_microns $length] $setup $hold]
    if {$setup >= $swap_min_setup_ps && $hold >= $swap_min_hold_ps} {
      set best [list $mover $partner]
      break
    }
  }
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/$source_stage.spef
  }
  if {![llength $best]} {
    puts [format "eco_swap: no swap for %s (%.2f um, %d candidates)" [$net getName] \
      [ord::dbu_to_microns [net_length $net {}]] [llength $candidates]]
  }
  return $best
}

# Two cells of one size trade places and orientations
proc swap_places {mover partner report} {
  set mover_place   [$mover getLocation]
  set mover_orient  [$mover getOrient]
  set partner_place [$partner getLocation]
  $mover setOrient [$partner getOrient]
  $mover setLocation {*}$partner_place
  $partner setOrient $mover_orient
  $partner setLocation {*}$mover_place
  if {$report} {
    puts [format "eco_swap: %s to (%.3f, %.3f) um, %s to (%.3f, %.3f) um" \
      [$mover getName] {*}[lmap v $partner_place {ord::dbu_to_microns $v}] \
      [$partner getName] {*}[lmap v $mover_place {ord::dbu_to_microns $v}]]
  }
}

proc destroy_net_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Signal nets with two or more pins and no wire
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

# ----------------------------------------------------------------------------
# The stage
# ----------------------------------------------------------------------------

set before [corner_timing_figures ${eco_stage}_before]
set slow_nets [slow_data_nets $swap_slew_limit_ps]
puts "eco_swap: [llength $slow_nets] data nets over $swap_slew_limit_ps ps"

set swaps {}
set taken {}
foreach net [lsort -command compare_net_names $slow_nets] {
  set swap [best_swap $net]
  if {![llength $swap]} continue
  lassign $swap mover partner
  if {[dict exists $taken $mover] || [dict exists $taken $partner]} {
    puts "eco_swap: [$net getName]: its cells trade already"
    continue
  }
  dict set taken $mover 1
  dict set taken $partner 1
  lappend swaps $swap
}

set drc_report ""
set rerouted {}
if {[llength $swaps]} {
  remove_fillers
  global_route -start_incremental
  foreach swap $swaps {
    swap_places {*}$swap 1
    foreach inst $swap {
      foreach net [cell_signal_nets $inst] {
        dict set rerouted [$net getName] $net
      }
    }
  }
  puts "eco_swap: wires of [destroy_net_wires [dict values $rerouted]] nets destroyed"
  filler_placement $fill_cells
  global_connect
  check_placement
  global_route -end_incremental
  set drc_report [report_file $eco_stage.drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
}

set left [unrouted_nets]
if {[llength $left]} {
  error "eco_swap: [llength $left] signal nets without wires, first [[lindex $left 0] getName]"
}
save_stage $eco_stage
extract_routed_parasitics $build_dir/$eco_stage.spef $repair_corners

set figures [placement_figures]
set figures [dict merge $figures [corner_timing_figures $eco_stage]]
dict set figures drc           [expr {$drc_report eq "" ? 0 : [drc_count $drc_report]}]
dict set figures slow_nets     [llength $slow_nets]
dict set figures swaps         [llength $swaps]
dict set figures cells_moved   [expr {2 * [llength $swaps]}]
dict set figures rerouted_nets [dict size $rerouted]
dict for {key value} $before {
  dict set figures before_$key $value
}
write_figures $eco_stage $figures
