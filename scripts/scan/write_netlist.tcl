# ============================================================================
# write_netlist.tcl : gate-level netlist and scan chain file of one level
# ============================================================================

# Inputs, from the environment:
#   SCAN_DB      the level's database
#   SCAN_NETLIST the netlist to write, without fill, decap and tap cells
#   SCAN_CHAINS  the chain file to write
#   SCAN_CHAIN_COUNT  the number of chains, scan_in[0] to scan_in[N-1]
#   LANE_CHAINS  at the top only: the chain file of the lane's netlist
#   SCAN_ORDER   optional: a file to list every chain's elements in order,
#                for finding a fault that the flush test shows
#   SCAN_DRIVERS optional: a file to give, for each output port, its path
#                back through buffers and inverters to the cell that drives
#                it, for finding the source of an X that the reset check shows
#
# Each chain is traced through the database from its scan_in port, along
# SI and QN pins and through buffers and inverters, to its scan_out port.
# A chain that forks, ends early or reaches another port stops the script.
# The chain file gives, for each chain, its length in flops and its
# inversion parity: scan_out is scan_in delayed by the length and, with
# parity 1, inverted. SDFH has only QN, so every flop inverts.
#
# Chain file lines (the flush bench reads the first four fields):
#   chain <index> <flops> <parity> <first flop> <last flop> <blocks>

set database     $::env(SCAN_DB)
set netlist_file $::env(SCAN_NETLIST)
set chain_file   $::env(SCAN_CHAINS)
set chain_count  $::env(SCAN_CHAIN_COUNT)
set lane_chain_file [expr {[info exists ::env(LANE_CHAINS)] ? $::env(LANE_CHAINS) : ""}]
set order_file      [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : ""}]
set drivers_file    [expr {[info exists ::env(SCAN_DRIVERS)] ? $::env(SCAN_DRIVERS) : ""}]

# Cells that repair and the clock tree put on scan nets
set buffer_patterns   {BUF* HB*}
set inverter_patterns {INV* CKINV*}
# Scan flops placed by the flow's scan script
set scan_flop_pattern SDFH*
# Chains of one lane
set chains_per_lane   4

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A master without a signal pin is fill, decap or tap: it has no logic.
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Remove fill, decap and tap instances from the database in memory only; the
# database file is not written.
proc remove_physical_cells {} {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![physical_only $master]} continue
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
  dict for {name count} $removed {
    puts "netlist: removed $count $name"
  }
}

# A Verilog netlist names a net by its own name, so a net that carries the
# name of a port it is not joined to would be written as that port, and
# shorted to it. Scan stitching leaves such nets: the tied buffer that drove
# scan_out before the port was moved to its chain. Each is renamed in memory
# and reported, so that the netlist keeps the database's connectivity.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq $net} continue
    set new_name "${name}_unported"
    if {[$block findNet $new_name] ne "NULL"} {
      error "net $name carries the name of a port it is not joined to, and $new_name is taken"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $net rename $new_name
    puts "netlist: net $name is not joined to port $name; renamed $new_name (pins: $drivers)"
  }
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "instance [$inst getName] has no output pin"
}

# Chain elements that a net reaches through buffers and inverters. Each is
# a list {kind object parity}: kind is flop (object: the instance), port
# (object: a scan_out port's name) or block (object: {instance pin}); parity
# counts the inverters passed, modulo 2. Functional loads, other output
# ports among them, are not elements.
proc net_successors {net parity} {
  global buffer_patterns inverter_patterns scan_flop_pattern
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    set name   [$master getName]
    if {[$master isBlock]} {
      if {[string match {scan_in\[*\]} $pin]} {
        lappend found [list block [list $inst $pin] $parity]
      }
    } elseif {[string match $scan_flop_pattern $name]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $parity]
      }
    } elseif {[matches_any $name $buffer_patterns]} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[net_successors $next $parity]
      }
    } elseif {[matches_any $name $inverter_patterns]} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[net_successors $next [expr {1 - $parity}]]
      }
    }
  }
  return $found
}

# The one chain element that follows a net; anything else is a broken chain
proc next_element {chain net parity} {
  set found [net_successors $net $parity]
  if {[llength $found] != 1} {
    set names {}
    foreach element $found {
      lassign $element kind object
      lappend names [element_name $kind $object]
    }
    error "chain $chain: net [$net getName] reaches [llength $found] chain elements, not 1: $names"
  }
  return [lindex $found 0]
}

proc element_name {kind object} {
  switch $kind {
    flop  { return [$object getName] }
    port  { return $object }
    block { return "[[lindex $object 0] getName]/[lindex $object 1]" }
  }
}

# Lane chain file: dict of chain index to {flops parity}
proc read_lane_chains {file} {
  set chains {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "chain"} continue
    lassign $line - index flops parity
    dict set chains $index [list $flops $parity]
  }
  close $channel
  if {![dict size $chains]} {
    error "no chain in $file"
  }
  return $chains
}

# Interface specification, section 7: top chain 4L + k is chain k of u_laneL
proc check_lane_order {index inst_name block_chain} {
  global chains_per_lane
  if {![regexp {^u_lane(\d+)$} $inst_name -> lane]} {
    error "chain $index: passes block $inst_name, which is not a lane"
  }
  if {$index != $lane * $chains_per_lane + $block_chain} {
    error "chain $index: passes $inst_name chain $block_chain, not chain [expr {$index % $chains_per_lane}] of u_lane[expr {$index / $chains_per_lane}]"
  }
}

# Trace one chain from scan_in[index] to scan_out[index]. Returns a dict of
# flops, parity, first, last and blocks; visited collects the scan flops.
proc trace_chain {index lane_chains visited_name} {
  upvar $visited_name visited
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    error "chain $index: no net on scan_in\[$index\]"
  }
  set net [$in_port getNet]
  set flops 0
  set parity 0
  set first ""
  set last ""
  set blocks {}
  set elements {}
  while 1 {
    lassign [next_element $index $net $parity] kind object parity
    lappend elements "[element_name $kind $object] $parity"
    switch $kind {
      port {
        if {$object ne "scan_out\[$index\]"} {
          error "chain $index: reaches $object, not scan_out\[$index\]"
        }
        break
      }
      flop {
        set name [$object getName]
        if {[dict exists $visited $name]} {
          error "chain $index: flop $name is met twice"
        }
        dict set visited $name $index
        if {$first eq ""} {
          set first $name
        }
        set last $name
        incr flops
        # QN inverts
        set parity [expr {1 - $parity}]
        set net [[$object findITerm QN] getNet]
      }
      block {
        lassign $object inst pin
        regexp {scan_in\[(\d+)\]} $pin -> block_chain
        check_lane_order $index [$inst getName] $block_chain
        if {![dict exists $lane_chains $block_chain]} {
          error "chain $index: reaches [$inst getName]/$pin, and no lane chain file gives its chain"
        }
        lassign [dict get $lane_chains $block_chain] block_flops block_parity
        incr flops $block_flops
        set parity [expr {$parity ^ $block_parity}]
        lappend blocks "[$inst getName]/$block_chain"
        set net [[$inst findITerm "scan_out\[$block_chain\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "chain $index: ends at [element_name $kind $object], which drives no net"
    }
  }
  return [dict create flops $flops parity $parity first $first last $last blocks $blocks \
            elements $elements]
}

# A field of the chain file: a dash stands for an empty one
proc or_dash {text} {
  if {$text eq ""} {
    return "-"
  }
  return $text
}

proc chain_line {index chain} {
  set blocks [join [dict get $chain blocks] ,]
  return [list chain $index [dict get $chain flops] [dict get $chain parity] \
            [or_dash [dict get $chain first]] [or_dash [dict get $chain last]] [or_dash $blocks]]
}

# The level has as many scan inputs as the chains to trace
proc check_port_count {chain_count} {
  set inputs 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr inputs
    }
  }
  if {$inputs != $chain_count} {
    error "the level has $inputs scan_in ports, and $chain_count chains are to be traced"
  }
}

# Elements of every chain in order, with the parity at each element's input
proc write_order {file order} {
  set channel [open $file w]
  dict for {index elements} $order {
    foreach element $elements {
      puts $channel "$index $element"
    }
  }
  close $channel
}

# Every scan flop of the level must lie on a chain
proc check_coverage {visited} {
  global scan_flop_pattern
  set missing {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    incr total
    if {![dict exists $visited [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  puts "chains: $total scan flops in the level, [dict size $visited] on chains"
  if {[llength $missing]} {
    error "[llength $missing] scan flops on no chain, first: [lrange $missing 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Output drivers
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Path from an output port back through buffers and inverters to the cell
# that drives it, as a list of "instance (master)" from the port inwards
proc port_path {bterm} {
  global buffer_patterns inverter_patterns
  set path {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set input_ports [lmap port [$net getBTerms] {$port getName}]
      lappend path "net [$net getName] from [expr {[llength $input_ports] ? $input_ports : {no driver}}]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path "[$inst getName] ($master/[[$driver getMTerm] getName])"
    if {![matches_any $master [concat $buffer_patterns $inverter_patterns]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

proc write_drivers {file} {
  set channel [open $file w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    puts $channel "[$bterm getName] <- [join [port_path $bterm] { <- }]"
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

read_db $database
set design [[ord::get_db_block] getName]

set lane_chains {}
if {$lane_chain_file ne ""} {
  set lane_chains [read_lane_chains $lane_chain_file]
}

check_port_count $chain_count

set visited {}
set order {}
set channel [open $chain_file.part w]
puts $channel "# Scan chains of $design, traced from its database"
puts $channel "# chain <index> <flops> <parity> <first flop> <last flop> <blocks>"
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [trace_chain $index $lane_chains visited]
  puts $channel [chain_line $index $chain]
  puts "chain $index: [dict get $chain flops] flops, parity [dict get $chain parity],\
        through [or_dash [join [dict get $chain blocks] ,]]"
  dict set order $index [dict get $chain elements]
}
close $channel
if {$order_file ne ""} {
  write_order $order_file $order
}
check_coverage $visited
if {$drivers_file ne ""} {
  write_drivers $drivers_file
}

remove_physical_cells
rename_port_named_nets
write_verilog $netlist_file
# The chain file appears only when every chain is traced and the netlist is
# written, so that make never takes a partial one.
file rename -force $chain_file.part $chain_file
