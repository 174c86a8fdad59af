# ============================================================================
# clock_gates.tcl : clock gates cloned by placement, and clock pin buffers
# ============================================================================
#
# Synthesis gives one clock gate to each enable, however many registers it
# has: at the top one gate drove 602 registers spread over the spine. The
# tree builder then hung the gates on a macro tree of coarse clusters and
# built a deep tree behind each, which put the top's mean insertion at
# 466 ps and its skew at 176 ps (top run E, SS). Each gate is cloned here
# so that every copy drives one placement cluster of registers from its
# centre. The tree then reaches the copies as it reaches leaf buffers.

# Output iterm of a gate, and its input iterms
proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock gate [$inst getName] has no output"
}

proc gate_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Location of an iterm's instance, in dbu
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters of sink iterms by location: k-means, seeded from sinks spread
# along the sorted order, a fixed number of passes so that runs repeat
set gate_cluster_passes 12

proc cluster_sinks {sinks count} {
  global gate_cluster_passes
  set points {}
  foreach iterm $sinks {
    lappend points [concat [iterm_location $iterm] [list $iterm]]
  }
  set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
  set total [llength $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set seed [lindex $points [expr {($i * $total) / $count}]]
    lappend centres [lrange $seed 0 1]
  }
  for {set pass 0} {$pass < $gate_cluster_passes} {incr pass} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      if {![llength $group]} {
        lappend centres [list 0 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set clusters {}
  for {set i 0} {$i < $count} {incr i} {
    set group [lindex $groups $i]
    if {![llength $group]} continue
    set members {}
    foreach point $group {
      lappend members [lindex $point 2]
    }
    lappend clusters [list [lindex $centres $i] $members]
  }
  return $clusters
}

# A copy of a gate, with the same inputs, driving a new net
proc copy_gate {gate name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [gate_inputs $gate] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [gate_output $copy] connect $net
  return $copy
}

proc place_at {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Every clock gate of a master pattern with more sinks than a cluster takes
# is split: the gate keeps the first cluster and moves to its centre, and a
# copy drives each other cluster. Returns the number of copies.
proc clone_clock_gates {master_pattern max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate [lsort -command compare_inst_names $gates] {
    set net [[gate_output $gate] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set count [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]
    if {$count < 2} continue
    set clusters [cluster_sinks $sinks $count]
    place_at $gate [lindex $clusters 0 0]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      lassign $cluster centre members
      set copy [copy_gate $gate [$gate getName]_copy_$index]
      set copy_net [[gate_output $copy] getNet]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at $copy $centre
      incr index
      incr copies
    }
    puts "clock gates: [$gate getName] drives [llength $sinks] sinks, split in [llength $clusters]"
  }
  return $copies
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# A buffer at a clock input's pin, so that the pin's driver sees one short
# wire and the tree starts at the pin: apb_clk's root net was 94.8 ps long
# from the pin at the top (run E). Returns the buffered net's name.
proc buffer_clock_pin {port_name buffer_cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no clock port $port_name"
  }
  set port_net [$bterm getNet]
  # Made in the database: insert_buffer left the parasitics estimator
  # inconsistent here (EST-0104), as it did for the SRAM leaves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${port_name}_pin_buffer]
  set net [odb::dbNet_create $block ${port_name}_root]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "clock port $port_name has no placed pin"
  }
  place_at $buffer [list $x $y]
  return [$net getName]
}
