# ============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ============================================================================

# OpenROAD's scan_replace crashes on this kit, so the swap is done here.
# SDFHx* has only QN: every chain inverts at each flop.

set scan_band_height 5.4

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc move_iterm {from_inst to_inst pin} {
  set net [[$from_inst findITerm $pin] getNet]
  if {$net ne "NULL"} {
    [$to_inst findITerm $pin] connect $net
  }
}

# Remove tie cells that drive nothing
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
    }
  }
}

# Swap DFFHQNx<n> for SDFHx<n> and join the test pins to scan_en
proc swap_scan_flops {exclude_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[matches_any $name $exclude_patterns]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
      move_iterm $inst $scan_inst $pin
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Clock gates take scan_en as test enable
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates
  }
  remove_idle_ties

  puts "scan: $swapped flops swapped, $gates clock gates on scan_en, [llength $kept] synchroniser flops kept out"
  foreach name $kept {
    puts "scan: kept out $name"
  }
}

# Clock port that reaches a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop order in one strip: serpentine along bands from the north edge down,
# so that a chain ends next to the south pin edge
proc serpentine_order {insts} {
  global scan_band_height
  set band [ord::microns_to_dbu $scan_band_height]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Flops of a domain in x order, cut into as many strips as chains
proc vertical_strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  set total [llength $sorted]
  set strips {}
  set first 0
  for {set index 1} {$index <= $count} {incr index} {
    set last [expr {$total * $index / $count - 1}]
    lappend strips [lrange $sorted $first $last]
    set first [expr {$last + 1}]
  }
  return $strips
}

# The flop nearest a port. A chain ends on it, so that its scan output, which
# is also a functional path, stays short; the long hop to it is a shift path.
proc nearest_flop {insts port} {
  set pin [[ord::get_db_block] findBTerm $port]
  # getFirstPinLocation gives a found flag before the two coordinates
  lassign [$pin getFirstPinLocation] found port_x port_y
  if {!$found} {
    error "port $port has no placed pin"
  }
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Stitch the chains of each clock domain by location. chains is a dict of
# clock port to chain numbers, which index scan_in and scan_out; each chain
# takes one vertical strip of its domain's flops, west to east.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]

  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
  }

  dict for {clock numbers} $chains {
    if {![dict exists $domains $clock]} {
      error "no scan flop on $clock"
    }
    set members [dict get $domains $clock]
    set ends {}
    foreach number $numbers {
      set end [nearest_flop $members "scan_out\[$number\]"]
      lappend ends $end
      set members [lsearch -all -inline -not -exact $members $end]
    }
    set strips [vertical_strips $members [llength $numbers]]
    foreach number $numbers strip $strips end $ends {
      set order [concat [serpentine_order $strip] [list $end]]
      stitch_one_chain $number $order
      puts "scan: chain $number on $clock, [llength $order] flops"
    }
  }
  remove_idle_ties
}

proc stitch_one_chain {number members} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $previous
    }
  }
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL"} {
    remove_dangling_net $old_net
  }
}

# A net that drives nothing, with the buffers, inverters and ties that
# drive only it
# The RTL ties scan_out low through such cells. Left behind, the net keeps
# the port's name, and a netlist written from the database gives the port a
# second driver.
proc remove_dangling_net {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling_net $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Standard-cell area once the flops are swapped, for sizing the core
proc area_after_swap {exclude_patterns} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]
        && ![matches_any [$inst getName] $exclude_patterns]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
