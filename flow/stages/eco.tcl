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
# Repeaters on clock nets; a revision that freezes the tree turns them off
set clock_repeaters    1
# A frozen tree (revision B0) also keeps its cells' masters: no clock-net
# driver is swapped for slew
set clock_tree_frozen  0
# Hold delay cells for a macro's or partition's pin go in front of the
# pin's buffer or delay cell, where it has one (hold_insertion_pin). A0
# puts them at the pin (0).
set hold_cells_behind_buffers 0
set hold_driver_patterns      {HB*_ASAP7_* BUF*_ASAP7_*}
# A macro pin that takes a hold delay cell and has no buffer or delay cell
# in front of it (hold_insertion_pin leaves it at the pin) first gets a
# buffer of this cell at the pin, and the delay cell goes in front of the
# buffer, on macros whose master matches pin_buffer_masters. An HB1xp67
# cell cannot drive an SRAM's data pin under B0's 70 ps at SS: top run N's
# second round left five at bank 2's and 3's wd_in pins at 84.8 to 86.2 ps
# (clean run of commit 4aebf06, dle_top-b0). "" puts the delay cell at the
# pin.
set pin_buffer_cell    ""
set pin_buffer_masters {}
# Drivers that stay over the data limit after their threshold swap step up
# in drive where the sites to their right are free, so that they keep their
# place. Each ladder lists a family's sizes, weakest first, without the
# threshold suffix, which the cell keeps. A BUFx4f steps to BUFx6f and then
# up the BUFx ladder: in lane B0 attempt 11e, wire17777 (BUFx4f) drove a
# 51 um wire at 79.3 ps at SS and had no next size. A0 does not resize (0).
set upsize_in_place 0
set upsize_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
  {BUFx4f BUFx6f}
  {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  {AND2x2 AND2x4 AND2x6}
  {OR2x2 OR2x4 OR2x6}
  {NAND2xp5 NAND2x1 NAND2x1p5 NAND2x2}
  {NOR2xp33 NOR2x1 NOR2x1p5 NOR2x2}
}
# Clock gates, weakest first, that a slow clock net's gate may step up to
set clock_gate_sizes   {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
                        ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Port registers later than their mean by more than this at SS step up
# past a port delay buffer (trim_late_port_registers); 0 leaves them
set port_skew_trim_ps  0
# A late port register that is no longer behind a port delay buffer steps
# up the clock gate in front of it by one size (1); 0 leaves it
set port_gate_step_up  0
# Sizes that an earlier round's clock repeater may step up to. A clock net
# driven by such a repeater gets no second repeater: in top run M's first
# build, rounds 2 and 3 put two more behind round 1's on one gate branch,
# and bank 3's clock arrived about 40 ps later (145 hold misses at FF, down
# to -20.5 ps, at banks 1 and 3).
set clock_repeater_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# A clock net's slow loads are split into groups no wider or taller than
# this many um, each with a repeater of its own on the net, side by side.
# In top run M, round 1 put one repeater in front of 12 loads spread over
# 78 by 99 um (three SRAM clock leaves among them) and one in front of 20
# leaves; stepped up to BUFx24, the two still drove their far loads at
# 62.7 and 61.6 ps (limit 60). 0 keeps a net's slow loads in one group.
set clock_repeater_span_um 0
# A slow clock load on a net that an earlier round's repeater drives goes
# to a new repeater beside that one, on the net in front of it, so that
# the branch keeps its depth (1); 0 leaves such loads. A trial on top run
# M's first round (runs/top_final.rst, section 19) left one clock net at
# 60.8 ps, where run M left two at 62.7 and 61.6 ps; no level sets it yet.
set clock_repeater_beside 0
# A clock repeater goes this share of the way from its net's driver to its
# loads' centre; 0 takes eco_repeater_share, as data repeaters do. A clock
# group is a cluster of tree buffers, and the repeater drives it.
set clock_repeater_share 0
# The inputs of earlier repeaters within this many um of their net's
# driver (Manhattan, cell origins) stay on the driver when the net's slow
# repeater inputs go behind a repeater of their own; 0 takes them all
set chain_reach_um 0
# Tree buffers that drive one or two loads over the clock limit step up in drive
# before a repeater goes in (clock_driver_sizes); 0 leaves them
set trunk_driver_upsize 0
# Data-net repeaters: A0 used the tree's root buffer. B0's locked cells
# leave too little room to legalise it (DPL-0036 in its first trial), so
# its margins name a smaller one.
set data_repeater_cell $clock_root_buffer
# A repeater goes this share of the way from its net's driver to the slow
# loads' centre. A driver whose master matches weak_driver_patterns gets
# its repeater weak_driver_share of the way instead; A0 treats every
# driver alike.
set eco_repeater_share   0.67
set weak_driver_share    0.67
set weak_driver_patterns {}
# A driver pin over the limit whose loads carry no limit of their own (an
# SRAM's or a lane's input pin) names no load to mend. With this set, such
# a pin stands for all its net's loads, and the net gets a repeater. In
# top B0 on run I, 12 hold delay cells in front of such pins stayed at 85
# to 91 ps, since the slew step only swaps drivers and they were SLVT
# already. Such loads are placed at their pins (loads_at_their_pins), not
# at their macro's origin. A0 mends loads only, placed at their cells (0).
set driver_pins_stand_for_loads 0
set loads_at_their_pins         0
# A repeater needs room where it goes. Among locked cells, legalisation put
# lane B0's repeaters of the die's full south-west corner 30 to 36 um from
# their drivers (lane B0 attempt 4 and a trial with a tenth of the way),
# where the drivers' wires came to 137 ps against 83 ps in A0. With
# repeater_room_um above 0, a repeater goes in only where the rows within
# that many um of its place have free area for repeater_room_cells
# repeaters; elsewhere the net keeps its driver alone. A0 does not look (0).
set repeater_room_um    0
set repeater_room_cells 2
# With repeater_search_um above 0, a repeater whose place has no room goes
# to the nearest point with room on the line from its driver to its loads,
# within that many um. A weak driver's repeater goes no further than
# weak_driver_reach_um from it (0: its share of the way, however long).
# In lane B0 of the clean run (commit 4aebf06), 10 of the 114 pins over
# 70 ps were inputs of B0's own repeaters, 18.7 to 24.3 um from their
# SDFHx1 and HB4xp67 drivers (a quarter of the way), and 129 repeaters
# found no room at their one place (runs/lane_final.rst, section 15).
set repeater_search_um   0
set weak_driver_reach_um 0
# A data net whose worst setup slack is under this many ps gets no
# repeater: a repeater behind a weak driver costs up to about 50 ps. In
# lane B0 attempt 8, two repeaters behind the HB4xp67 hold cells of the
# path from in_bytes[1] broke setup by 27.6 ps (A0: +5.4 ps). 0 looks at
# no slack.
set repeater_min_slack_ps 0
# Data cells within this many um of a new or upsized cell may be displaced
# by legalisation, so that the new cell takes its place beside its driver
# or grows where it stands. The room checks then look as far. Clock-net
# cells, registers, macros and taps stay locked. A displaced cell counts
# as moved. 0 locks every cell of the start database but the upsized
# clock drivers.
set shift_neighbours_um 0

# Cells pushed along their row, within this distance, to free sites for
# an upsized driver or a repeater where the row has none (0: off). Only
# plain placed data cells move: no register, clock-net cell, tap or macro.
set row_push_um 0

# A level's own ECO margins, where it has any, then a revision's (ECO_MARGINS)
if {[file exists flow/$level/eco_margins.tcl]} {
  source flow/$level/eco_margins.tcl
}
if {[info exists ::env(ECO_MARGINS)]} {
  source $::env(ECO_MARGINS)
}

# A round reads a routed stage and writes its own: the first reads the
# route stage, a second the first round's database, whose full reroute can
# leave a few new hold misses.
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "7_route"}]
set eco_stage    [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
# Names of a round's new cells and nets begin with its tag: eco, eco2
set eco_tag      [string range $eco_stage 2 end]

# Routed database with its extracted parasitics at both corners
restore_stage_corners $source_stage $repair_corners
set_routing_resources $signal_layers $clock_layers

proc timed_mode {mode} {
  global build_dir repair_corners
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

timed_mode func
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
set before [corner_timing_figures ${eco_stage}_before]

# Cells of the start database: master and place of each, for the counts of
# added, resized and moved cells (B0 may change 3% of a level's cells)
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc changed_cell_counts {start} {
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    lassign [dict get $start $name] start_master start_place
    if {[$master getName] ne $start_master} {
      incr resized
    }
    if {[$inst getLocation] ne $start_place} {
      incr moved
    }
  }
  return [list $added $resized $moved]
}
set start_cells [cell_snapshot]

# Rerouting: every signal net from a new global route (full), or only the
# nets whose pins changed or moved (touched), from an incremental global
# route that starts before the edits
set eco_reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "full"}]
if {$eco_reroute ni {full touched}} {
  error "eco: ECO_REROUTE must be full or touched, not $eco_reroute"
}
if {$eco_reroute eq "touched"} {
  remove_fillers
  global_route -start_incremental
}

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

# Driver instance of a net; NULL for an input port
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Driver instance of the net on a pin or a port; NULL for an input port
proc pin_net_driver {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins]} {
    set net [[sta::sta_to_db_pin $pins] getNet]
  } else {
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "eco: the slew report names $pin_name, neither a pin nor a port"
    }
    set net [$bterm getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Drivers of the pins near the slew limit swap to their SLVT twins, clock
# buffers left out. A driver met twice, or already SLVT, is counted once.
# Centre of a box, in database units
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_slow_drivers {limit_ps} {
  global clock_tree_frozen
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
    if {$clock_tree_frozen && [drives_clock_net $inst]} {
      puts "eco: slew behind $name not mended: it drives a clock net of the frozen tree"
      continue
    }
    # The plan's clock buffers are LVT: a clock net's driver is not swapped,
    # and its slow loads get a clock repeater below. Top run H's rounds
    # swapped three tree buffers to SLVT here.
    if {[drives_clock_net $inst]} {
      puts "eco: slew behind $name left to a repeater: clock buffers stay LVT"
      continue
    }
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

# Repeaters for the pins that stay over a slew limit
# A long routed wire, or a tree buffer far from its loads, leaves its far
# loads over the limit; no footprint swap mends that. One repeater per net
# goes two thirds of the way from the driver to the slow loads' centre and
# takes those loads over (eco_repeater_share, or weak_driver_share for a
# weak driver). On a clock net the repeater is a clock buffer and its net
# stays a clock net.
proc is_weak_driver {driver} {
  global weak_driver_patterns
  set master [[$driver getMaster] getName]
  foreach pattern $weak_driver_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc repeater_share {driver} {
  global eco_repeater_share weak_driver_share
  if {[is_weak_driver $driver]} {
    return $weak_driver_share
  }
  return $eco_repeater_share
}

# Share of the way from a driver to its loads' centre at which a repeater
# goes: repeater_share, and for a weak driver no further than
# weak_driver_reach_um from it
proc repeater_point_share {driver length_dbu} {
  global weak_driver_reach_um
  set share [repeater_share $driver]
  if {$weak_driver_reach_um > 0 && $length_dbu > 0 && [is_weak_driver $driver]} {
    set share [expr {min($share, [ord::microns_to_dbu $weak_driver_reach_um] / double($length_dbu))}]
  }
  return $share
}

# The place for a repeater at a share of the way, or, with
# repeater_search_um set and no room there, the nearest point with room
# on the line from the driver to the loads, tried every um within that
# distance; an empty list where none has room. The area taken is booked
# in the bins, so that two repeaters do not count the same free sites.
proc repeater_place {bins_name reach needed driver_x driver_y centre_x centre_y share} {
  global repeater_search_um repeater_room_um
  upvar $bins_name bins
  set dx [expr {$centre_x - $driver_x}]
  set dy [expr {$centre_y - $driver_y}]
  set x [expr {round($driver_x + $share * $dx)}]
  set y [expr {round($driver_y + $share * $dy)}]
  if {$repeater_room_um <= 0} {
    return [list $x $y]
  }
  if {[free_area_near $bins $x $y $reach] >= $needed} {
    return [list $x $y]
  }
  set length [expr {hypot($dx, $dy)}]
  if {$repeater_search_um <= 0 || $length <= 0} {
    return {}
  }
  set step [expr {[ord::microns_to_dbu 1.0] / $length}]
  for {set k 1} {$k <= $repeater_search_um} {incr k} {
    foreach sign {-1 1} {
      set try [expr {$share + $sign * $k * $step}]
      if {$try < 0.0 || $try > 1.0} continue
      set x [expr {round($driver_x + $try * $dx)}]
      set y [expr {round($driver_y + $try * $dy)}]
      if {[free_area_near $bins $x $y $reach] >= $needed} {
        set bin "[expr {$x / $::room_bin_dbu}] [expr {$y / $::room_bin_dbu}]"
        dict incr bins $bin [expr {-$needed / 2}]
        return [list $x $y]
      }
    }
  }
  return {}
}

# Location of a load: its instance's, or a port's pin. With
# loads_at_their_pins, a pin's own place: an SRAM's or a lane's origin is
# far from the pin that a repeater drives.
proc load_location {name} {
  global loads_at_their_pins
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set iterm [sta::sta_to_db_pin $pins]
    if {$loads_at_their_pins} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
    return [[$iterm getInst] getLocation]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

# Move a load, pin or port, to another net
proc move_load {name net} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set iterm [sta::sta_to_db_pin $pins]
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [[ord::get_db_block] findBTerm $name]
    $bterm disconnect
    $bterm connect $net
  }
}

# Net of a load, pin or port
proc load_net {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return [[sta::sta_to_db_pin $pins] getNet]
  }
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Load names of a net, pins and output ports, as the timer names them
proc net_load_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Slow loads grouped by net, only on nets of the given kind (clock or
# data); a driver pin counts only where driver_pins_stand_for_loads is set,
# and then for its net's loads
proc slow_loads_by_net {limit_ps kind} {
  global driver_pins_stand_for_loads
  set groups {}
  foreach name [slew_violator_pins $limit_ps] {
    set net [load_net $name]
    if {$net eq "NULL"} continue
    set is_clock [expr {[$net getSigType] eq "CLOCK"}]
    if {$is_clock != ($kind eq "clock")} continue
    set driver [pin_net_driver $name]
    if {$driver eq "NULL"} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] && [[sta::sta_to_db_pin $pins] getInst] eq $driver} {
      if {!$driver_pins_stand_for_loads} continue
      foreach load [net_load_names $net] {
        dict lappend groups [$net getName] $load
      }
      continue
    }
    dict lappend groups [$net getName] $name
  }
  if {$driver_pins_stand_for_loads} {
    dict for {net_name loads} $groups {
      dict set groups $net_name [lsort -unique $loads]
    }
  }
  return $groups
}

# Location of a net's driver: its cell's, or with loads_at_their_pins its
# output pin's on the net (a lane's output pin is far from its origin)
proc driver_location {driver net} {
  global loads_at_their_pins
  if {$loads_at_their_pins} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver || ![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
  }
  return [$driver getLocation]
}

# Free row area by 1 um bin: rows less placed cells, macros and
# placement blockages. A cell counts in the bin of its centre; a macro or a
# blockage in every bin it covers.
set room_bin_dbu 1000

proc add_box_to_bins {bins_name box sign} {
  global room_bin_dbu
  upvar $bins_name bins
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $room_bin_dbu}]} {$i * $room_bin_dbu < $x1} {incr i} {
    for {set j [expr {$y0 / $room_bin_dbu}]} {$j * $room_bin_dbu < $y1} {incr j} {
      set overlap_x [expr {min($x1, ($i + 1) * $room_bin_dbu) - max($x0, $i * $room_bin_dbu)}]
      set overlap_y [expr {min($y1, ($j + 1) * $room_bin_dbu) - max($y0, $j * $room_bin_dbu)}]
      if {$overlap_x <= 0 || $overlap_y <= 0} continue
      dict incr bins "$i $j" [expr {$sign * $overlap_x * $overlap_y}]
    }
  }
}

proc free_area_bins {} {
  global room_bin_dbu
  set block [ord::get_db_block]
  set bins {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    add_box_to_bins bins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_box_to_bins bins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -1
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      add_box_to_bins bins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -1
      continue
    }
    set bin "[expr {([$box xMin] + [$box xMax]) / 2 / $room_bin_dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $room_bin_dbu}]"
    dict incr bins $bin [expr {-([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  return $bins
}

# Free area within reach_dbu of a point, from the bins. The bins are
# summed before the total is clipped: a cell counts in one bin only, so a
# bin beside a wide cell's centre reads free while the centre's reads
# below zero.
proc free_area_near {bins x y reach_dbu} {
  global room_bin_dbu
  set free 0
  for {set i [expr {($x - $reach_dbu) / $room_bin_dbu}]} {$i <= ($x + $reach_dbu) / $room_bin_dbu} {incr i} {
    for {set j [expr {($y - $reach_dbu) / $room_bin_dbu}]} {$j <= ($y + $reach_dbu) / $room_bin_dbu} {incr j} {
      if {[dict exists $bins "$i $j"]} {
        set free [expr {$free + [dict get $bins "$i $j"]}]
      }
    }
  }
  return [expr {max(0, $free)}]
}

# A list of loads split in halves along the wider side of their bounding
# box until no part is wider or taller than span_dbu, as a list of load
# lists. The split is by position only, so it repeats exactly.
proc split_loads_by_span {loads span_dbu} {
  set points {}
  foreach load $loads {
    lassign [load_location $load] x y
    lappend points [list $load $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($width <= $span_dbu && $height <= $span_dbu)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads_by_span [lrange $sorted 0 [expr {$half - 1}]] $span_dbu] \
                 [split_loads_by_span [lrange $sorted $half end] $span_dbu]]
}

# Groups of slow loads, as net name and loads in turn, with each net's
# loads split by clock_repeater_span_um; a net may then appear more than
# once
proc groups_by_span {groups} {
  global clock_repeater_span_um
  if {$clock_repeater_span_um <= 0} {
    return $groups
  }
  set span_dbu [ord::microns_to_dbu $clock_repeater_span_um]
  set split {}
  dict for {net_name loads} $groups {
    lassign [repeater_input_loads $loads] repeater_inputs sinks
    set repeater_inputs [beyond_chain_reach $net_name $repeater_inputs]
    if {[llength $repeater_inputs]} {
      lappend split $net_name $repeater_inputs
    }
    if {![llength $sinks]} continue
    set parts [split_loads_by_span $sinks $span_dbu]
    if {[llength $parts] > 1} {
      puts "eco: [llength $sinks] slow loads of $net_name in [llength $parts] groups"
    }
    foreach part $parts {
      lappend split $net_name $part
    }
  }
  return $split
}

# A net's slow loads as the inputs of earlier rounds' repeaters and the
# rest. The inputs of repeaters stay one group: each of those repeaters
# already drives a group of its own, and split again they left the net's
# driver a star of long wires. In top run S's second build (commit
# 5573295 with these groups split), round 1 put four repeaters on
# clknet_4_3_0_core_clk_gate_root_net and round 2 four more in front of
# them, and the net still read 96.2 ps at SS.
proc repeater_input_loads {loads} {
  set repeater_inputs {}
  set sinks {}
  foreach load $loads {
    set pins [get_pins -quiet $load]
    if {[llength $pins] && [string match *_repeater_* [[[sta::sta_to_db_pin $pins] getInst] getName]]} {
      lappend repeater_inputs $load
    } else {
      lappend sinks $load
    }
  }
  return [list $repeater_inputs $sinks]
}

# The inputs of earlier repeaters that lie beyond chain_reach_um of their
# net's driver. A repeater in front of a near one adds a stage to its
# branch and nothing to its slew: in top run S's second ECO build (commit
# df0d650), round 2 put eco2_repeater_5 in front of the four round-1
# repeaters on clknet_4_3_0_core_clk_gate_root_net, eco_repeater_2 among
# them, 34 um from the driver at 62.7 ps at SS. The distributor's gated
# port registers behind eco_repeater_2 came 27 ps later, and sign-off read
# port skew of 54.0 ps at SS (limit 50 ps).
proc beyond_chain_reach {net_name loads} {
  global chain_reach_um
  if {$chain_reach_um <= 0 || ![llength $loads]} {
    return $loads
  }
  set net [[ord::get_db_block] findNet $net_name]
  set driver [net_driver_inst $net]
  if {$driver eq "NULL"} {
    return $loads
  }
  lassign [driver_location $driver $net] driver_x driver_y
  set reach [ord::microns_to_dbu $chain_reach_um]
  set far {}
  foreach load $loads {
    lassign [load_location $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      puts "eco: $load stays on the driver of $net_name"
      continue
    }
    lappend far $load
  }
  return $far
}

# Repeaters for groups of slow loads, given as net name and loads in turn
# (a dictionary, or the list that groups_by_span makes)
# How far a room check looks: its own reach, or as far as neighbours may
# be displaced
proc room_reach_um {reach_um} {
  global shift_neighbours_um
  return [expr {max($reach_um, $shift_neighbours_um)}]
}

# Worst setup slack of the paths through a net over the loaded corners (SS
# gives it), in ps; a net that the timer does not know, or with no path,
# reads as unlimited
proc net_setup_slack_ps {net} {
  set sta_nets [get_nets -quiet [$net getName]]
  if {![llength $sta_nets]} {
    puts "eco: net [$net getName] not found by the timer; its slack is not looked at"
    return 1e9
  }
  set paths [find_timing_paths -through $sta_nets -path_delay max -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

proc insert_repeaters {groups cell_name first_index} {
  global eco_tag repeater_room_um repeater_room_cells repeater_min_slack_ps row_push_um pushed_cells
  global clock_repeater_share
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set index $first_index
  set made {}
  set bins {}
  set reach 0
  set needed 0
  if {$repeater_room_um > 0} {
    set bins [free_area_bins]
    set reach [ord::microns_to_dbu [room_reach_um $repeater_room_um]]
    set needed [expr {$repeater_room_cells * [$master getWidth] * [$master getHeight]}]
  }
  foreach {net_name loads} $groups {
    set net [$block findNet $net_name]
    set driver [pin_net_driver [lindex $loads 0]]
    # Loads that go beside an earlier repeater are not on the named net yet
    if {[load_net [lindex $loads 0]] ne $net} {
      set driver [net_driver_inst $net]
    }
    if {$repeater_min_slack_ps > 0 && [$net getSigType] ne "CLOCK"} {
      set slack [net_setup_slack_ps $net]
      if {$slack < $repeater_min_slack_ps} {
        puts [format "eco: no repeater on %s: setup slack %.1f ps" $net_name $slack]
        continue
      }
    }
    lassign [driver_location $driver $net] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [load_location $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set length [expr {hypot($centre_x - $driver_x, $centre_y - $driver_y)}]
    set share [repeater_point_share $driver $length]
    if {$clock_repeater_share > 0 && [$net getSigType] eq "CLOCK"} {
      set share $clock_repeater_share
    }
    # With row_push_um set, a repeater goes only to free sites found in
    # its rows: a place that the area bins judged free was legalised 20 um
    # away in lane B0 attempt 11 (b0_repeater_17 behind hold17391).
    set orient ""
    if {$row_push_um > 0} {
      set place {}
    } else {
      set place [repeater_place bins $reach $needed $driver_x $driver_y $centre_x $centre_y $share]
    }
    if {![llength $place] && $row_push_um > 0} {
      if {![info exists push_rows]} {
        set push_rows [cells_by_row]
        set segments [row_segments]
      }
      set x [expr {round($driver_x + $share * ($centre_x - $driver_x))}]
      set y [expr {round($driver_y + $share * ($centre_y - $driver_y))}]
      set room [push_room_near push_rows $segments $x $y [$master getWidth] [ord::microns_to_dbu $row_push_um]]
      if {[llength $room]} {
        lassign $room x y orient moved
        set pushed_cells [concat $pushed_cells $moved]
        set place [list $x $y]
      }
    }
    if {![llength $place]} {
      set x [expr {round($driver_x + $share * ($centre_x - $driver_x))}]
      set y [expr {round($driver_y + $share * ($centre_y - $driver_y))}]
      puts [format "eco: no room for a repeater on %s near (%.1f, %.1f) um" $net_name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      continue
    }
    lassign $place x y
    set inst [odb::dbInst_create $block $master ${eco_tag}_repeater_$index]
    set new_net [odb::dbNet_create $block ${eco_tag}_repeater_net_$index]
    $new_net setSigType [$net getSigType]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    foreach load $loads {
      move_load $load $new_net
    }
    $inst setLocation $x $y
    if {$orient ne ""} {
      $inst setOrient $orient
      set box [$inst getBBox]
      dict set push_rows $y [lsort -integer -index 0 [concat [dict get $push_rows $y] \
        [list [list [$box xMin] [$box xMax] $inst]]]]
    }
    $inst setPlacementStatus PLACED
    puts "eco: repeater ${eco_tag}_repeater_$index on $net_name for [llength $loads] loads"
    lappend made [list $inst $net $new_net]
    incr index
  }
  return $made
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
# twice on run D's routed lane. The error ends the session, so the round
# runs again from its start (flow/stages/eco_run.sh) with that pin's net
# among the destroyed ones.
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
# A level may ask a wider margin on paths out of its hardened blocks:
# block_output_hold_margin_ps for the outputs of block_instances.
# The names are taken before the next search, which frees the paths.
proc failing_hold_endpoints {margin_ps count} {
  global block_output_hold_margin_ps block_instances
  set pins [path_endpoint_names [find_timing_paths -path_delay min -slack_max $margin_ps \
    -group_path_count $count -endpoint_path_count 1]]
  if {[info exists block_output_hold_margin_ps]} {
    set outputs [get_pins -of_objects [get_cells $block_instances] -filter "direction == output"]
    lappend pins {*}[path_endpoint_names [find_timing_paths -path_delay min -through $outputs \
      -slack_max $block_output_hold_margin_ps -group_path_count $count -endpoint_path_count 1]]
  }
  return [lsort -unique $pins]
}

proc path_endpoint_names {paths} {
  set names {}
  foreach path $paths {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}

# LVT twin of an SLVT standard cell, or NULL
proc lvt_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    return NULL
  }
  # _SL becomes _L: two letters off, one back
  return [[ord::get_db] findMaster [string range $name 0 end-2]L]
}

# Data-path cells of a timing path: no register, no cell on a clock net
proc data_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    set clock_net 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    if {!$clock_net} {
      lappend insts $inst
    }
  }
  return $insts
}

# Hold misses by threshold swaps: the SLVT cells of each failing hold path
# swap to their LVT twins, which are slower and have the same footprint, so
# no wire changes. A swap that leaves a setup path failing is undone.
proc swap_hold_paths {mode margin_ps count} {
  timed_mode $mode
  set setup_before [corner_slack_ps SS max]
  set swapped {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps \
                  -group_path_count $count -endpoint_path_count 1] {
    foreach inst [data_path_insts $path] {
      set twin [lvt_twin [$inst getMaster]]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      lappend swapped $inst
    }
  }
  set undone 0
  if {[corner_slack_ps SS max] < min(0.0, $setup_before)} {
    foreach path [failing_setup_paths $count] {
      foreach inst [data_path_insts $path] {
        if {$inst ni $swapped} continue
        set twin [slvt_twin [$inst getMaster]]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr undone
        }
      }
    }
  }
  return [list [llength $swapped] $undone]
}

# A delay cell between an endpoint and its net, beside the endpoint, made
# in the database
# The pin a hold delay cell goes in front of. With hold_cells_behind_buffers
# set, an endpoint on a macro or partition whose net has no other load and
# is driven by a buffer or delay cell takes its delay cell in front of that
# driver instead: the driver keeps driving the macro's pin. In top B0 on run
# L, HB1xp67 cells put right at bank 2's address pins drove them at 85 ps,
# and the second round found no room for a repeater there.
proc hold_insertion_pin {iterm} {
  global hold_cells_behind_buffers hold_driver_patterns
  if {!$hold_cells_behind_buffers || ![[[$iterm getInst] getMaster] isBlock]} {
    return $iterm
  }
  set net [$iterm getNet]
  set driver NULL
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]]} {
    return $iterm
  }
  set master [[$driver getMaster] getName]
  foreach pattern $hold_driver_patterns {
    if {[string match $pattern $master]} {
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return $input
      }
    }
  }
  return $iterm
}

# A buffer of pin_buffer_cell at a macro pin, on the pin's net; returns
# the buffer's input, in front of which the delay cell goes
proc buffer_macro_pin {iterm index} {
  global eco_tag pin_buffer_cell
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $pin_buffer_cell] \
    ${eco_tag}_pin_buffer_$index]
  set new_net [odb::dbNet_create $block ${eco_tag}_pin_buffer_net_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  puts "eco: buffer ${eco_tag}_pin_buffer_$index at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [$inst findITerm A]
}

# Whether a pin left at its macro takes a buffer first (pin_buffer_cell)
proc needs_pin_buffer {iterm endpoint} {
  global pin_buffer_cell pin_buffer_masters
  if {$pin_buffer_cell eq "" || $iterm ne $endpoint} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    return 0
  }
  foreach pattern $pin_buffer_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc delay_endpoint {pin_name cell_name index} {
  global eco_tag
  set block [ord::get_db_block]
  set endpoint [sta::sta_to_db_pin [get_pins $pin_name]]
  set iterm [hold_insertion_pin $endpoint]
  if {[needs_pin_buffer $iterm $endpoint]} {
    set iterm [buffer_macro_pin $iterm $index]
  }
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] ${eco_tag}_hold_$index]
  set new_net [odb::dbNet_create $block ${eco_tag}_hold_net_$index]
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

# Row segments by row origin y, as {x_min x_max} pairs
proc row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $segments
}

# The row segment that holds x at y, or an empty list
proc segment_at {segments y x} {
  if {![dict exists $segments $y]} {
    return {}
  }
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $segment
    }
  }
  return {}
}

proc is_pushable {inst} {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Cells to push right so that the sites from x_start for width are free
# in the row at y, as {inst new_x} pairs; NULL where a cell in the way
# cannot move, lies beyond reach, or the segment ends
proc row_push_plan {rows segments y x_start width reach} {
  set segment [segment_at $segments $y $x_start]
  if {![llength $segment]} {
    return NULL
  }
  set end [lindex $segment 1]
  set frontier [expr {$x_start + $width}]
  if {$frontier > $end} {
    return NULL
  }
  set plan {}
  foreach cell [dict get $rows $y] {
    lassign $cell x0 x1 inst
    if {$x1 <= $x_start} continue
    if {$x0 >= $frontier} break
    if {$x0 < $x_start || $x0 - $x_start > $reach || ![is_pushable $inst]} {
      return NULL
    }
    lappend plan [list $inst $frontier]
    set frontier [expr {$frontier + $x1 - $x0}]
    if {$frontier > $end} {
      return NULL
    }
  }
  return $plan
}

# The same to the left: the sites up to x_end for width, with the cells
# before x_end pushed left
proc row_push_plan_left {rows segments y x_end width reach} {
  set segment [segment_at $segments $y [expr {$x_end - 1}]]
  if {![llength $segment]} {
    return NULL
  }
  set start [lindex $segment 0]
  set frontier [expr {$x_end - $width}]
  if {$frontier < $start} {
    return NULL
  }
  set plan {}
  foreach cell [lreverse [dict get $rows $y]] {
    lassign $cell x0 x1 inst
    if {$x0 >= $x_end} continue
    if {$x1 <= $frontier} break
    if {$x1 > $x_end || $x_end - $x1 > $reach || ![is_pushable $inst]} {
      return NULL
    }
    set frontier [expr {$frontier - ($x1 - $x0)}]
    lappend plan [list $inst $frontier]
    if {$frontier < $start} {
      return NULL
    }
  }
  return $plan
}

# Moves the cells of a plan and books them, and any new cell, in the rows
proc apply_push_plan {rows_name y plan} {
  upvar $rows_name rows
  set moved {}
  foreach step $plan {
    lassign $step inst x
    $inst setLocation $x $y
    lappend moved $inst
  }
  set cells {}
  foreach cell [dict get $rows $y] {
    set inst [lindex $cell 2]
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box xMax] $inst]
  }
  dict set rows $y [lsort -integer -index 0 $cells]
  return $moved
}

# Free sites for a new cell of the given width near a point: the nearest
# cell edge in the rows within reach, with the cells after it pushed
# right. Returns {x y orient moved} or an empty list.
proc push_room_near {rows_name segments x y width reach} {
  upvar $rows_name rows
  set candidates {}
  dict for {row_y cells} $rows {
    if {abs($row_y - $y) > $reach} continue
    foreach cell $cells {
      lassign $cell x0 x1
      foreach edge [list $x0 $x1] {
        set distance [expr {abs($edge - $x) + abs($row_y - $y)}]
        if {$distance <= $reach} {
          lappend candidates [list $distance $row_y $edge]
        }
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_y edge
    set x $edge
    set plan [row_push_plan $rows $segments $row_y $edge $width $reach]
    if {$plan eq "NULL"} {
      set x [expr {$edge - $width}]
      set plan [row_push_plan_left $rows $segments $row_y $edge $width $reach]
    }
    if {$plan eq "NULL"} continue
    set moved [apply_push_plan rows $row_y $plan]
    set orient [lindex [segment_at $segments $row_y $x] 2]
    return [list $x $row_y $orient $moved]
  }
  return {}
}

# The next size of a master in its ladder, or NULL
proc next_size {master} {
  global upsize_ladders
  set name [$master getName]
  if {![regexp {^(.+)_(ASAP7_75t_[A-Z]+)$} $name -> base suffix]} {
    return NULL
  }
  foreach ladder $upsize_ladders {
    set index [lsearch -exact $ladder $base]
    if {$index < 0 || $index + 1 >= [llength $ladder]} continue
    return [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]_$suffix]
  }
  return NULL
}

# Placed cells by row, each as {x_min x_max inst}, sorted by x_min
proc cells_by_row {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  return $rows
}

# Right edge of the free run of sites after a cell: its row's next cell, or
# the row's end
proc free_run_end {rows row_ends inst} {
  set box [$inst getBBox]
  set end [dict get $row_ends [$box yMin]]
  foreach cell [dict get $rows [$box yMin]] {
    lassign $cell x_min x_max other
    if {$other ne $inst && $x_min >= [$box xMax] && $x_min < $end} {
      set end $x_min
      break
    }
  }
  return $end
}

proc row_right_ends {} {
  set ends {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $ends $y] || [$box xMax] > [dict get $ends $y]} {
      dict set ends $y [$box xMax]
    }
  }
  return $ends
}

# One step up for each driver of a pin over the limit, where the next size
# fits in the free sites to its right; the cell keeps its origin. Clock-net
# drivers of a frozen tree are left alone. Returns the resized cells.
proc upsize_slow_drivers_in_place {limit_ps} {
  global clock_tree_frozen shift_neighbours_um row_push_um pushed_cells
  set rows [cells_by_row]
  set row_ends [row_right_ends]
  set segments [row_segments]
  set push_reach [ord::microns_to_dbu $row_push_um]
  if {$shift_neighbours_um > 0} {
    set bins [free_area_bins]
    set reach [ord::microns_to_dbu $shift_neighbours_um]
  }
  set drivers {}
  foreach pin [slew_violator_pins $limit_ps] {
    set inst [pin_net_driver $pin]
    if {$inst eq "NULL"} continue
    dict set drivers [$inst getName] $inst
  }
  set resized {}
  dict for {name inst} $drivers {
    if {$clock_tree_frozen && [drives_clock_net $inst]} continue
    set bigger [next_size [$inst getMaster]]
    if {$bigger eq "NULL"} continue
    set box [$inst getBBox]
    set room [expr {[free_run_end $rows $row_ends $inst] - [$box xMin]}]
    if {[$bigger getWidth] > $room && $row_push_um > 0} {
      set plan [row_push_plan $rows $segments [$box yMin] [expr {[$box xMin] + $room}] \
        [expr {[$bigger getWidth] - $room}] $push_reach]
      if {$plan ne "NULL"} {
        set pushed_cells [concat $pushed_cells [apply_push_plan rows [$box yMin] $plan]]
        set room [expr {[free_run_end $rows $row_ends $inst] - [$box xMin]}]
      }
    }
    if {[$bigger getWidth] > $room} {
      # Where neighbours may be displaced, the growth needs free area
      # near the cell, not free sites right beside it. A register keeps
      # its place: it is a sink of the frozen tree.
      lassign [box_centre $box] x y
      set growth [expr {([$bigger getWidth] - [[$inst getMaster] getWidth]) * [$box getDY]}]
      if {$shift_neighbours_um <= 0 || [[$inst getMaster] isSequential]
          || [free_area_near $bins $x $y $reach] < $growth} {
        puts "eco: no room to upsize $name to [$bigger getName]"
        continue
      }
      dict incr bins "[expr {$x / $::room_bin_dbu}] [expr {$y / $::room_bin_dbu}]" [expr {-$growth}]
    }
    $inst swapMaster $bigger
    lappend resized $inst
  }
  return $resized
}

# Up to three steps, each judged on the timer after the one before
set upsized_cells {}
set pushed_cells {}
if {$upsize_in_place} {
  for {set step 0} {$step < 3} {incr step} {
    set stepped [upsize_slow_drivers_in_place $data_slew_limit_ps]
    timed_mode func
    puts "eco: upsize step $step: [llength $stepped] drivers one size up in place"
    if {![llength $stepped]} break
    set upsized_cells [lsort -unique [concat $upsized_cells $stepped]]
  }
}

# Clock gates, and earlier rounds' clock repeaters, whose clock net stays
# over the clock limit step up in drive before any repeater goes in (see
# clock_repeater_sizes). Lane run G left two ICGx1 outputs at 65.0
# and 60.9 ps at SS, each a wire to a repeater of an earlier round that the
# gate was too weak to drive (runs/lane_final.rst, section 8). The larger
# gates are of the same LVT family and 0.05 to 0.22 um wider; their pins
# stand elsewhere, so all their nets are routed again. A frozen tree keeps
# its masters.
proc clock_loads_over {loads limit_ps} {
  set slow [slew_violator_pins $limit_ps]
  foreach load $loads {
    if {[lsearch -exact $slow $load] >= 0} {
      return 1
    }
  }
  return 0
}

# The sizes a clock net's driver may step through: a clock gate's, an
# earlier round's clock repeater's, or, with trunk_driver_upsize set and on
# a net of one or two loads, a tree buffer's; none for any other tree
# buffer. A repeater on a trunk adds a stage to the whole branch behind
# it: in top run S (commit 5573295) the third round's eco3_repeater_2 on
# core_clk_gate_root_net (two loads, 54.4 ps at SS on the route stage at
# the one 75 um away) put the gated branches of the distributor's port
# registers behind one more stage, and sign-off read port skew of 78.0 ps
# at SS (limit 50 ps). A stronger driver adds no stage.
proc clock_driver_sizes {inst net_name} {
  global clock_gate_sizes clock_repeater_sizes trunk_driver_upsize
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $clock_gate_sizes $master] >= 0} {
    return $clock_gate_sizes
  }
  if {[lsearch -exact $clock_repeater_sizes $master] < 0} {
    return {}
  }
  if {[string match *_repeater_* [$inst getName]]} {
    return $clock_repeater_sizes
  }
  if {$trunk_driver_upsize && [llength [net_load_names [[ord::get_db_block] findNet $net_name]]] <= 2} {
    return $clock_repeater_sizes
  }
  return {}
}

proc upsize_clock_gates {limit_ps} {
  set resized {}
  dict for {net_name loads} [slow_loads_by_net $limit_ps clock] {
    set gate [pin_net_driver [lindex $loads 0]]
    if {$gate eq "NULL"} continue
    set start_master [[$gate getMaster] getName]
    set sizes [clock_driver_sizes $gate $net_name]
    set index [lsearch -exact $sizes $start_master]
    # A driver at its largest size is left as it is: top run M's rounds 2
    # and 3 "stepped" two BUFx24 repeaters up to BUFx24 and routed their
    # nets again for nothing
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    foreach size [lrange $sizes [expr {$index + 1}] end] {
      $gate swapMaster [[ord::get_db] findMaster $size]
      if {![clock_loads_over $loads $limit_ps]} break
    }
    puts "eco: clock driver [$gate getName] on $net_name from $start_master to [[$gate getMaster] getName]"
    lappend resized $gate
  }
  return $resized
}

# Signal nets of a list of cells
proc cell_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Port registers later than the mean of their clock's registers by more
# than port_skew_trim_ps at SS, on the routed parasitics, step up past a
# port delay buffer of the tree stage: the clock pin of the register, or of
# the gate or buffer between it and that delay buffer, goes to the net in
# front of the delay buffer. The tree stage sized those buffers to hold
# each group of port registers to the mean on placement estimates. Sign-off
# counts the port budgets from the mean of all the clock's registers
# ('signoff help timing'), so that is the mean here too. In top run S
# (commit 5573295) the rounds took the mean of the port registers of both
# clocks, 519.8 ps at SS; the core_clk registers' mean was 501.8 ps on the
# route stage, the distributor's gated port registers came up to 66.8 ps
# after it, behind the delay buffers in front of their gates, and sign-off
# read 78.0 ps of port skew at SS (limit 50 ps). A level that sets no
# figure (0), and a frozen tree, leave them.
#
# The pin that steps up, walking up from a register's clock pin through
# clock buffers and gates to the first port delay buffer, as the pin and
# that buffer; NULL where none is found within a few stages
set port_delay_search_depth 4

proc port_delay_step {iterm} {
  global port_delay_search_depth
  for {set depth 0} {$depth < $port_delay_search_depth} {incr depth} {
    set driver [net_driver $iterm]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match *_port_delay_* [$driver getName]]} {
      return [list $iterm $driver]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set iterm $input
  }
  return NULL
}

# The clock gate in front of a register's clock pin, walking up through
# clock buffers as port_delay_step does; NULL where none is found within
# port_delay_search_depth stages
proc port_clock_gate {iterm} {
  global port_delay_search_depth clock_gate_sizes
  for {set depth 0} {$depth < $port_delay_search_depth} {incr depth} {
    set driver [net_driver $iterm]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[lsearch -exact $clock_gate_sizes [[$driver getMaster] getName]] >= 0} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# Step a clock gate up by one size; 0 where it is at its largest. A larger
# gate drives its branch sooner: on top run S's third round (commit
# d7cfcc6), ICGx2 in place of ICGx1 at _39096_ brought bank 3's port
# register write_stage_increment[13] 7.3 ps earlier at SS (555.8 to 548.5
# ps), ICGx3 7.9 ps and ICGx5 6.2 ps.
proc step_up_clock_gate {gate} {
  global clock_gate_sizes
  set index [lsearch -exact $clock_gate_sizes [[$gate getMaster] getName]]
  if {$index < 0 || $index == [llength $clock_gate_sizes] - 1} {
    return 0
  }
  $gate swapMaster [[ord::get_db] findMaster [lindex $clock_gate_sizes [expr {$index + 1}]]]
  return 1
}

# Mean clock arrival at SS of the registers of each clock, macros left out
proc clock_register_means {} {
  global macro_masters
  set means {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [$pin instance] ref_name] in $macro_masters} continue
      lappend arrivals [clock_arrival_ps [get_full_name $pin]]
    }
    if {[llength $arrivals]} {
      dict set means [get_full_name $clock] [mean $arrivals]
    }
  }
  return $means
}

proc trim_late_port_registers {limit_ps} {
  global port_gate_step_up trimmed_gates
  set block [ord::get_db_block]
  set pins {}
  foreach name [dict keys [port_registers]] {
    lappend pins $name/CLK
  }
  if {![llength $pins]} {
    return {}
  }
  set means [clock_register_means]
  dict for {clock mean_ps} $means {
    puts [format "eco: %s registers' mean %.1f ps at SS" $clock $mean_ps]
  }
  set nets {}
  set stepped {}
  foreach pin $pins {
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] != 1} continue
    set mean_ps [dict get $means [get_full_name [lindex $clocks 0]]]
    set late_ps [expr {[clock_arrival_ps $pin] - $mean_ps}]
    if {$late_ps <= $limit_ps} continue
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set step [port_delay_step $iterm]
    if {$step eq "NULL" && $port_gate_step_up} {
      set gate [port_clock_gate $iterm]
      if {$gate ne "NULL" && [lsearch -exact $trimmed_gates $gate] >= 0} continue
      set from [expr {$gate eq "NULL" ? "" : [[$gate getMaster] getName]}]
      if {$gate ne "NULL" && [step_up_clock_gate $gate]} {
        puts [format "eco: port register %s %.1f ps after the mean: clock gate %s from %s to %s" \
          $pin $late_ps [$gate getName] $from [[$gate getMaster] getName]]
        lappend trimmed_gates $gate
        foreach net [cell_nets [list $gate]] {
          dict set nets [$net getName] $net
        }
        continue
      }
    }
    if {$step eq "NULL"} {
      puts [format "eco: port register %s %.1f ps after the mean, not behind a port delay buffer" $pin $late_ps]
      continue
    }
    lassign $step moved buffer
    set key "[[$moved getInst] getName]/[[$moved getMTerm] getName]"
    if {[dict exists $stepped $key]} continue
    dict set stepped $key 1
    set old_net [$moved getNet]
    set new_net [[$buffer findITerm A] getNet]
    $moved disconnect
    $moved connect $new_net
    puts [format "eco: port register %s %.1f ps after the mean: %s moved in front of %s" $pin $late_ps $key [$buffer getName]]
    dict set nets [$old_net getName] $old_net
    dict set nets [$new_net getName] $new_net
  }
  puts [format "eco: %d clock pins stepped past port delay buffers, %d clock nets changed" [dict size $stepped] [dict size $nets]]
  return [dict values $nets]
}

set trimmed_nets {}
set trimmed_gates {}
if {$port_skew_trim_ps > 0 && !$clock_tree_frozen} {
  set trimmed_nets [trim_late_port_registers $port_skew_trim_ps]
  timed_mode func
}

# Stepped-up gates, as the resized ones below, may move when placed legally
set resized_gates $trimmed_gates
if {$clock_repeaters && !$clock_tree_frozen} {
  set upsized_drivers [upsize_clock_gates $clock_slew_ps]
  puts "eco: [llength $upsized_drivers] clock drivers upsized for slew"
  set resized_gates [concat $resized_gates $upsized_drivers]
  timed_mode func
}

# Slow clock loads whose net an earlier round's repeater drives are left:
# a repeater behind a repeater adds a stage to its branch
#
# Loads that go beside a repeater join any slow loads of the net in front
# of it. Top run S's fourth round (commit 5573295) set them in place of
# that net's own group: its three slow loads, the inputs of earlier rounds'
# repeaters, went behind a new repeater, and the 22 slow loads of
# eco3_repeater_0 were left at 91.2 ps at SS (limit 60 ps).
proc add_group_loads {groups_name net_name loads} {
  upvar $groups_name groups
  if {[dict exists $groups $net_name]} {
    set loads [lsort -unique [concat [dict get $groups $net_name] $loads]]
  }
  dict set groups $net_name $loads
}

proc without_repeater_chains {groups} {
  set kept {}
  global clock_repeater_beside
  dict for {net_name loads} $groups {
    set driver [pin_net_driver [lindex $loads 0]]
    if {$driver ne "NULL" && [string match *_repeater_* [$driver getName]]} {
      if {$clock_repeater_beside} {
        set input_net [[$driver findITerm A] getNet]
        puts "eco: slow loads of [$driver getName] go to a repeater beside it on [$input_net getName]"
        add_group_loads kept [$input_net getName] $loads
        continue
      }
      puts "eco: no clock repeater behind [$driver getName] on $net_name"
      continue
    }
    add_group_loads kept $net_name $loads
  }
  return $kept
}

# Repeaters that drive nothing are removed, and the nets in front of them
# are routed again. A repeater whose loads all went beside it drives
# nothing: top run S (commit 5573295) kept two such BUFx24 cells on the
# clock net of clkbuf_4_10__f_core_clk_root_regs.
proc remove_idle_repeaters {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_repeater_* [$inst getName]]} continue
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]])} continue
    set in_net [[$inst findITerm A] getNet]
    puts "eco: idle repeater [$inst getName] removed"
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      odb::dbNet_destroy $out_net
    }
    if {$in_net ne "NULL"} {
      dict set nets [$in_net getName] $in_net
    }
  }
  return [dict values $nets]
}

# Repeaters where a pin stays over its limit: clock nets against the clock
# limit, data nets against the data limit
set repeaters {}
set idle_nets {}
if {$clock_repeaters} {
  set clock_groups [groups_by_span [without_repeater_chains [slow_loads_by_net $clock_slew_ps clock]]]
  set repeaters [insert_repeaters $clock_groups $clock_root_buffer 0]
  set idle_nets [remove_idle_repeaters]
  timed_mode func
}
set repeaters [concat $repeaters [insert_repeaters [slow_loads_by_net $data_slew_limit_ps data] \
  $data_repeater_cell [llength $repeaters]]]
puts "eco: [llength $repeaters] repeaters for slew"
timed_mode func

# Hold in both modes; the margin is the flow's, over the SDC's uncertainty.
# Threshold swaps first, since they need no routing; delay cells for the rest.
lassign [swap_hold_paths func $hold_margin_ps $eco_paths] hold_swaps hold_undone
lassign [swap_hold_paths shift $hold_margin_ps $eco_paths] shift_swaps shift_undone
incr hold_swaps $shift_swaps
incr hold_undone $shift_undone
puts "eco: $hold_swaps cells swapped to LVT for hold, $hold_undone swapped back for setup"
set touched [delay_hold_endpoints func $hold_margin_ps $eco_rounds $eco_paths $eco_hold_cell 0]
set touched [concat $touched [delay_hold_endpoints shift $hold_margin_ps $eco_rounds $eco_paths \
  $eco_hold_cell [llength $touched]]]
puts "eco: [llength $touched] hold delay cells"
timed_mode func

# The route stage's markers call for routing again
set route_drc_report [report_file $source_stage.drc.rpt]
set rerouted_nets [marker_nets $route_drc_report]
puts "eco: [llength $rerouted_nets] nets in the route stage's markers"

# Nets of the pins that had no access point in an earlier attempt of this
# round (DRT-1231; flow/stages/eco_run.sh names them): their wires are
# destroyed and routed again too. A pin is the database's instance name,
# escapes kept, a slash and the cell's pin.
proc access_point_nets {path} {
  set nets {}
  if {$path eq "" || ![file exists $path]} {
    return $nets
  }
  set channel [open $path r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach pin_name $lines {
    if {$pin_name eq ""} continue
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      error "eco: pin $pin_name without access point: no such instance"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin_name without access point: no such pin or no net"
    }
    lappend nets [$iterm getNet]
  }
  return $nets
}
set access_file [expr {[info exists ::env(ECO_ACCESS_PINS)] ? $::env(ECO_ACCESS_PINS) : ""}]
set access_nets [access_point_nets $access_file]
puts "eco: [llength $access_nets] nets of pins without access point in an earlier attempt"
# An upsized cell's pins stand elsewhere: its nets are routed again, as
# are the clock nets that a port register left or joined
set access_nets [concat $access_nets [cell_nets $resized_gates] [cell_nets $upsized_cells] \
  $trimmed_nets $idle_nets]

# Signal nets of the cells that are new or moved since a snapshot, and the
# marker nets: the nets whose pins changed or moved
proc touched_nets {start marker_nets} {
  set nets {}
  foreach net $marker_nets {
    dict set nets [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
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

# Cells that legalisation may displace: data cells whose centre lies within
# shift_neighbours_um of a new or upsized cell's, and the upsized cells
# themselves. Registers (the tree's sinks), cells on clock nets, macros and
# taps stay. Centres are found by 10 um buckets. A dictionary by name.
proc shiftable_neighbours {centres_of} {
  global shift_neighbours_um
  set movable {}
  if {$shift_neighbours_um <= 0} {
    return $movable
  }
  set reach [ord::microns_to_dbu $shift_neighbours_um]
  set bucket [ord::microns_to_dbu 10]
  set centres {}
  foreach inst $centres_of {
    lassign [box_centre [$inst getBBox]] x y
    dict lappend centres "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y]
    if {![string match *_ASAP7_* [[$inst getMaster] getName]] || [[$inst getMaster] isSequential]} continue
    dict set movable [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [on_clock_net $inst]} continue
    lassign [box_centre [$inst getBBox]] x y
    set near 0
    for {set i [expr {($x - $reach) / $bucket}]} {$i <= ($x + $reach) / $bucket && !$near} {incr i} {
      for {set j [expr {($y - $reach) / $bucket}]} {$j <= ($y + $reach) / $bucket && !$near} {incr j} {
        if {![dict exists $centres "$i $j"]} continue
        foreach centre [dict get $centres "$i $j"] {
          lassign $centre cx cy
          if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      dict set movable [$inst getName] 1
    }
  }
  return $movable
}

# A cell with a pin on a clock net: a tree buffer, a clock gate, a sink
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Legal places for the delay cells only, and new routes for their nets
if {[llength $touched] || [llength $repeaters] || [llength $rerouted_nets] || [llength $access_nets]} {
  if {$eco_reroute eq "full"} {
    remove_fillers
  }
  set movable [shiftable_neighbours [concat [lmap item $touched {lindex $item 0}] \
    [lmap item $repeaters {lindex $item 0}] $upsized_cells]]
  puts "eco: [dict size $movable] cells near new or upsized cells may be displaced"
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${eco_tag}_* [$inst getName]]
        && [lsearch -exact $resized_gates $inst] < 0 && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$eco_reroute eq "full"} {
    puts "eco: wires of [destroy_signal_wires] signal nets destroyed"
  } else {
    set nets [touched_nets $start_cells [concat $rerouted_nets $access_nets]]
    puts "eco: wires of [destroy_net_wires $nets] of [llength $nets] touched nets destroyed"
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  if {$eco_reroute eq "full"} {
    global_route
  } else {
    global_route -end_incremental
  }
  set drc_report [report_file $eco_stage.drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
} else {
  set drc_report ""
  if {$eco_reroute eq "touched"} {
    global_route -end_incremental
    # The incremental global route drops the wires of the nets on a cell
    # that changed master: in top run I's third round, which only swapped
    # two hold cells to SLVT, their four nets lost their wires, and the
    # round had no detailed route. Such nets are routed here.
    set lost [unrouted_nets]
    puts "eco: [llength $lost] nets without wires after the global route"
    filler_placement $fill_cells
    global_connect
    if {[llength $lost]} {
      set drc_report [report_file $eco_stage.drc.rpt]
      detailed_route -output_drc $drc_report -verbose 1
    }
  }
}

# No signal net leaves the round without wires
set left [unrouted_nets]
if {[llength $left]} {
  error "eco: [llength $left] signal nets without wires, first [[lindex $left 0] getName]"
}
save_stage $eco_stage

# Extraction and figures
extract_routed_parasitics $build_dir/$eco_stage.spef $repair_corners
set figures [placement_figures]
set figures [dict merge $figures [corner_timing_figures $eco_stage]]
dict set figures drc [expr {$drc_report eq "" ? 0 : [drc_count $drc_report]}]
dict set figures slvt_swaps $swapped
dict set figures slew_swaps $slew_swaps
dict set figures hold_swaps $hold_swaps
dict set figures slew_repeaters [llength $repeaters]
dict set figures hold_swaps_undone $hold_undone
dict set figures marker_nets [llength $rerouted_nets]
dict set figures access_nets [llength $access_nets]
dict set figures hold_delay_cells [llength $touched]
lassign [changed_cell_counts $start_cells] cells_added cells_resized cells_moved
dict set figures cells_added   $cells_added
dict set figures cells_resized $cells_resized
dict set figures cells_moved   $cells_moved
dict set figures reroute       $eco_reroute
dict for {key value} $before {
  dict set figures before_$key $value
}
write_figures $eco_stage $figures
