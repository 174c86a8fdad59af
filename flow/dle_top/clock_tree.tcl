# ============================================================================
# clock_tree.tcl : dle_top's designed clock tree
# ============================================================================
#
# The tree builder alone gave the top a tree it could not use (top run E,
# and the run on lane run F's views, runs/top_final.rst sections 9 and 10):
# it puts clock gates on a macro tree of their own and holds the ungated
# registers back to it with chains of delay buffers, so the registers
# arrived near 575 ps; and the lanes, hung on taps of that tree, came up
# to 74 ps late. The top's tree is built here in four parts:
#
#   1. The tree builder builds a register tree for the ungated registers
#      only: the clock gates, the SRAMs and the lanes are off the net.
#   2. The clock gates get a tree of their own from the tree builder, its
#      root on the pin buffer's net, each gate driving its own registers
#      (a cluster of them at most) without a tree behind it. The earlier
#      of the two trees is then held back by a chain until the gated and
#      the ungated registers arrive at one mean.
#   3. The lanes take a trunk of their own from the pin buffer along the
#      spine, so that their pins arrive early; the register tree is then
#      held back by a chain at its root until each lane's registers arrive
#      the lane's insertion after its pin, and lanes that are still early
#      get delay in front of their leaves.
#   4. The SRAMs are hung on taps of the register tree as before.
#
# Between 2 and 3, branches that the clock-net repair left late are fed
# again from their tree's root (2b), and the groups that hold port
# registers are held back to the port registers' mean (2c).
#
# cts.tcl calls clone_clock_gates, clock_tree_synthesis and
# hang_macro_clocks_by_master; this file wraps or replaces them at the top,
# so that the lane's flow is unchanged.

# Clock gates: copies with more sinks than this get a stronger master, so
# that the gate's output net stays under the 60 ps clock slew limit
set gate_strong_sinks   8
set gate_strong_master  ICGx3_ASAP7_75t_L
# The gated and ungated registers' means are balanced to this tolerance
# by a chain of balance buffers in front of the earlier tree
set gate_root_buffer     BUFx12f_ASAP7_75t_L
set balance_buffer       BUFx4_ASAP7_75t_L
set balance_tolerance_ps 8
set balance_rounds       4
# Branches behind the repair's repeaters: a branch whose registers arrive
# later than the rest of its tree by more than branch_late_ps is fed again
# from the tree's root by a trunk, then held back to the rest's mean plus
# the tree's allowance, within the tolerance
set branch_late_ps       15
set branch_tolerance_ps  8
set branch_max_delays    6
# The gates' tree keeps 30 ps of its late branch. The enable paths into
# the gates at the south-west corner (input distributor, lane data) cross
# the die through chains of repair buffers and live on that lateness: in a
# trial with the branch at the rest's mean, the enable of _38856__copy_4
# fell to -72.1 ps at SS after the tree stage's repair, where top run I,
# with the branch 63 ps late, had about -17 ps there and +52.9 ps on its
# final layout. Port skew needs the branch no later than about 35 ps: in
# run I, 63 ps late gave 64.2 ps against the 50 ps limit.
set register_branch_allowance_ps 0
set gate_branch_allowance_ps     30
# Port registers: the sign-off holds the registers on port paths within
# 50 ps of their mean at SS. The groups that hold port registers (a gate's
# registers, or the port registers on one leaf of the register tree) more
# than the window before the port registers' mean get delay buffers.
# Ports that start or end no port path: clocks, resets and test ports.
# No group stays more than the spread before the latest group either: in
# top run K (window only) the sign-off read 59.7 ps, the distributor's
# gates late and the port registers' mean held down by the rest.
set port_group_window_ps 20
set port_group_spread_ps 35
set port_group_rounds    3
set port_group_max_delays 4
# A scan output is a data port in the functional mode: the sign-off of top
# run I counted lane_data[54], which ends chain 17 at scan_out[17], among
# its 1,373 port registers, and not lane_data[23] or lane_data[48], which
# arrived later and drive lane pins only. A scan input is one too: the
# sign-off of top run Q counted res_credit[1], which starts chain 18 at
# scan_in[18] through its scan pin, and read it 55.9 ps before the port
# registers' mean at SS, against the 50 ps limit.
set non_data_ports       {core_clk apb_clk *_rst_n scan_en test_mode}

# Lane trunk: a repeater at least every trunk step, strong buffers
set trunk_buffer        BUFx12f_ASAP7_75t_L
set trunk_step_um       80
# Register tree root chain: buffers of about this delay each at SS (27 ps
# in a trial), the first guess of the chain's length, kept short so that
# the chain grows to its length one buffer at a time
set chain_buffer        BUFx4_ASAP7_75t_L
set chain_step_ps       30
set chain_max_buffers   24
# Lanes earlier than their target by more than the tolerance get delay
# buffers in front of their leaves, at most this many each
set lane_delay_buffer   BUFx4_ASAP7_75t_L
set lane_tolerance_ps   8
set lane_max_delays     8

# ---------------------------------------------------------------------------
# Small helpers
# ---------------------------------------------------------------------------

proc db_block {} {
  return [ord::get_db_block]
}

# A buffer made in the database and placed, with a new clock net on its
# output. insert_buffer left the parasitics estimator inconsistent here
# (EST-0104), as it did for the SRAM leaves.
proc make_clock_buffer {master_name name input_net location} {
  set block [db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  place_at $buffer [list [ord::microns_to_dbu [lindex $location 0]] \
    [ord::microns_to_dbu [lindex $location 1]]]
  return $buffer
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc inst_location_um {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance_um {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Register clock pins on the buffered tree of a clock port, gates and
# macros left out: the ungated registers
proc tree_register_pins {port_name} {
  set found {}
  set pending [list [[[db_block] findBTerm $port_name] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
        continue
      }
      if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc mean_arrival_ps {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [clock_arrival_ps $pin]
  }
  return [mean $arrivals]
}

# ---------------------------------------------------------------------------
# 1. Clock gates off the clock net before the tree
# ---------------------------------------------------------------------------

# Clock gates of a master pattern, as {gate port} pairs of the clock port
# whose net feeds them. A gate behind another gate or a buffer is an error:
# the top has none, and this plan does not cover it.
proc clock_gate_ports {master_pattern} {
  set found {}
  foreach inst [[db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port eq ""} {
      error "clock gate [$inst getName] is not fed from a clock port"
    }
    lappend found [list [$inst getName] $port]
  }
  return [lsort -index 0 $found]
}

# A stronger master for gates with many sinks
proc strengthen_clock_gates {gates} {
  global gate_strong_sinks gate_strong_master
  set block [db_block]
  set master [[ord::get_db] findMaster $gate_strong_master]
  set count 0
  foreach pair $gates {
    set gate [$block findInst [lindex $pair 0]]
    set sinks [llength [[[$gate findITerm GCLK] getNet] getITerms]]
    if {$sinks - 1 > $gate_strong_sinks} {
      $gate swapMaster $master
      incr count
    }
  }
  return $count
}

# The flow library's gate copies, then the gates taken off their clock
# nets, so that the tree builder builds a register tree only
if {[info commands clone_clock_gates] ne "" && [info commands split_clock_gates] eq ""} {
  rename clone_clock_gates split_clock_gates
  proc clone_clock_gates {master_pattern max_sinks} {
    set copies [split_clock_gates $master_pattern $max_sinks]
    set ::top_clock_gates [clock_gate_ports $master_pattern]
    puts "clock tree: [strengthen_clock_gates $::top_clock_gates] gates on $::gate_strong_master"
    set block [db_block]
    foreach pair $::top_clock_gates {
      [[$block findInst [lindex $pair 0]] findITerm CLK] disconnect
    }
    puts "clock tree: [llength $::top_clock_gates] clock gates off their clock nets"
    return $copies
  }
}

# ---------------------------------------------------------------------------
# 2. The gates' tree, balanced against the register tree
# ---------------------------------------------------------------------------

# Clock pins of the registers behind a clock port's gates
proc gated_register_pins {gates port} {
  set pins {}
  foreach pair $gates {
    lassign $pair gate_name gate_port
    if {$gate_port ne $port} continue
    set net [[[[db_block] findInst $gate_name] findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc centroid_um {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_location_um $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

proc place_at_pin {inst port} {
  lassign [[[db_block] findBTerm $port] getFirstPinLocation] found x y
  if {!$found} {
    error "clock port $port has no placed pin"
  }
  place_at $inst [list $x $y]
}

# A root buffer at the centre of a clock's gates, on the pin buffer's net,
# driving the gates' clock pins
proc make_gate_root {gates port} {
  global gate_root_buffer
  set block [db_block]
  set insts {}
  foreach pair $gates {
    if {[lindex $pair 1] eq $port} {
      lappend insts [$block findInst [lindex $pair 0]]
    }
  }
  set root [make_clock_buffer $gate_root_buffer ${port}_gate_root \
    [$block findNet ${port}_root] [centroid_um $insts]]
  foreach inst $insts {
    [$inst findITerm CLK] connect [output_net $root]
  }
  return $root
}

# The tree builder, called once for the register trees and the gates'
# trees: each listed net gets a tree, and the gates' own nets do not, so
# that a gate drives its registers directly. A gate root that the builder
# took for a register is put back on the pin buffer's net.
if {[info commands clock_tree_synthesis] ne "" && [info commands tree_builder] eq ""} {
  rename clock_tree_synthesis tree_builder
  proc clock_tree_synthesis {args} {
    set block [db_block]
    set nets {}
    set roots {}
    foreach port [lsort -unique [lmap pair $::top_clock_gates {lindex $pair 1}]] {
      dict set roots $port [make_gate_root $::top_clock_gates $port]
    }
    # Each gate's own net gets a tree too: a gate driving its cluster
    # unbuffered left 5,337 register clock pins over 60 ps (up to 182 ps)
    # in a trial without
    foreach port $::clock_pin_ports {
      lappend nets ${port}_root
      if {[dict exists $roots $port]} {
        lappend nets [[output_net [dict get $roots $port]] getName]
      }
    }
    foreach pair $::top_clock_gates {
      lappend nets [[[[$block findInst [lindex $pair 0]] findITerm GCLK] getNet] getName]
    }
    puts "clock tree: trees on [llength $nets] nets"
    tree_builder {*}$args -clk_nets $nets
    # The builder moves a listed net's driving buffer to its tree's root:
    # the pin buffer went 180 um into the core, and repair then buffered
    # the port's net with data buffers (112 ps to the pin buffer, in a
    # trial). It goes back to its pin.
    foreach port $::clock_pin_ports {
      place_at_pin [$block findInst ${port}_pin_buffer] $port
    }
    dict for {port root} $roots {
      set input [$root findITerm A]
      if {[[$input getNet] getName] ne "${port}_root"} {
        puts "clock tree: $port gate root put back on ${port}_root"
        $input disconnect
        $input connect [$block findNet ${port}_root]
      }
    }
  }
}

# Buffers in front of a branch: new buffers from its input's net, the
# branch's input moved behind them, spread from the net's driver to it
proc delay_branch {iterm count prefix {first ""}} {
  global balance_buffer
  set block [db_block]
  set source [$iterm getNet]
  set from ""
  foreach driver [$source getITerms] {
    if {[$driver isOutputSignal]} {
      set from [inst_location_um [$driver getInst]]
    }
  }
  set to [inst_location_um [$iterm getInst]]
  if {$from eq ""} {
    set from $to
  }
  # Names go on from the buffers of the same prefix, unless the caller
  # gives the first index (a scan of every cell name is slow)
  if {$first eq ""} {
    set existing [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
  } else {
    set existing [expr {$first - 1}]
  }
  set net $source
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    set location [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    set buffer [make_clock_buffer $balance_buffer ${prefix}_[expr {$existing + $i}] $net $location]
    set net [output_net $buffer]
  }
  $iterm disconnect
  $iterm connect $net
}

# Driving instance of an iterm's net, or NULL
proc net_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Input iterms of the buffers from an instance up to the clock's source
proc buffers_above {inst} {
  set found {}
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set driver [net_driver $input]
  while {$driver ne "NULL"} {
    lappend found $driver
    set driver [net_driver [$driver findITerm A]]
  }
  return $found
}

# Top of the register tree's own branch: the highest buffer above an
# ungated register that does not also feed the gates' root. Repair of long
# clock wires can put a buffer in front of both trees; a balance buffer in
# front of that would move both.
proc register_branch_top {port} {
  set block [db_block]
  set shared [buffers_above [$block findInst ${port}_gate_root]]
  lappend shared [$block findInst ${port}_gate_root]
  set pin [lindex [tree_register_pins $port] 0]
  set register [$block findInst [file dirname $pin]]
  set top ""
  foreach buffer [buffers_above $register] {
    if {$buffer in $shared} break
    set top $buffer
  }
  if {$top eq ""} {
    error "no register tree branch of its own on $port"
  }
  return [$top findITerm A]
}

# Means of the ungated and the gated registers brought within the
# tolerance: balance buffers in front of the earlier tree, their number
# from the difference and the chain step, for a few rounds
proc balance_gate_tree {gates port root} {
  global balance_tolerance_ps balance_rounds chain_step_ps
  set gated [gated_register_pins $gates $port]
  set step_ps $chain_step_ps
  set last ""
  for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set ungated_ps [mean_arrival_ps [tree_register_pins $port]]
    set gated_ps [mean_arrival_ps $gated]
    set difference [expr {$gated_ps - $ungated_ps}]
    puts [format "clock tree: %s ungated %.1f ps, gated %.1f ps" $port $ungated_ps $gated_ps]
    # The step is measured from the round before, on the same side
    if {$last ne ""} {
      lassign $last last_difference last_count
      set moved [expr {abs($difference - $last_difference) / $last_count}]
      if {$moved > 1.0} {
        set step_ps $moved
      }
    }
    if {abs($difference) <= $balance_tolerance_ps} break
    set count [expr {int(floor(abs($difference) / $step_ps + 0.5))}]
    if {$count < 1} break
    if {$difference > 0} {
      delay_branch [register_branch_top $port] $count ${port}_register_balance
    } else {
      delay_branch [$root findITerm A] $count ${port}_gate_balance
    }
    set last [list $difference $count]
  }
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# 2b. Branches behind the repair's repeaters fed again from the root
# ---------------------------------------------------------------------------
#
# The tree builder balances each tree it builds, but the repair of long
# clock wires after it puts repeaters on some branches only. In top run I
# the clock gates at the die's south-west corner hung behind two of them
# (wire25181, load_slew25180) on one branch of the gates' tree, and their
# registers arrived at 497 to 511 ps at SS, against a mean of 447.4 ps at
# the port registers: 157 port registers over 50 ps after the mean. The
# ungated registers behind such repeaters came 30 to 80 ps after the rest.
# Holding every other branch back to the late ones instead (a trial on top
# run I's placement, 1,366 delay buffers) took away the skew that the
# clock gates' enable paths live on: -62.9 ps at SS after the tree stage's
# repair, against -17.3 ps. So each late branch is fed again: a trunk of
# strong buffers from its tree's root net to the first repeater of the
# branch, then delay buffers in front of that repeater until the branch's
# registers arrive at the rest of the tree's mean, plus the tree's
# allowance.

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# The first buffer that the tree builder did not make on each branch of a
# tree: a repeater of the clock-net repair, below a buffer of the tree
proc repair_heads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {![string match clkbuf_* [$inst getName]]} {
        lappend found $inst
        continue
      }
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

# A tree buffer left without loads goes, and so on up the tree to the
# tree's first buffer, which stays
proc remove_unloaded {net keep} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || $driver eq $keep || [llength [$net getBTerms]]} return
    set above [[$driver findITerm A] getNet]
    puts "clock tree: [$driver getName] removed, left without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# The delay buffer right in front of a clock input taken out again
proc remove_delay_buffer {input} {
  set buffer [net_driver $input]
  set source [[$buffer findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Registers of a tree less those of one branch
proc pins_less {pins branch_pins} {
  set skip {}
  foreach pin $branch_pins {
    dict set skip $pin 1
  }
  set rest {}
  foreach pin $pins {
    if {![dict exists $skip $pin]} {
      lappend rest $pin
    }
  }
  return $rest
}

# A tree's late branches fed again from the tree's root net. The tree is
# everything below the tree builder's first buffer on a net.
proc refeed_late_branches {tree_net_name prefix allowance_ps} {
  global branch_late_ps branch_tolerance_ps branch_max_delays
  set block [db_block]
  set top [$block findInst clkbuf_0_$tree_net_name]
  if {$top eq "NULL"} {
    error "no tree builder buffer clkbuf_0_$tree_net_name"
  }
  set root_net [[$top findITerm A] getNet]
  set tree_pins [registers_below [output_net $top]]
  set index 0
  set added 0
  set top_location [inst_location_um $top]
  foreach head [repair_heads [output_net $top]] {
    if {[output_net $head] eq "NULL"} continue
    estimate_parasitics -placement
    set branch_pins [registers_below [output_net $head]]
    if {![llength $branch_pins]} continue
    set rest_pins [pins_less $tree_pins $branch_pins]
    set rest_ps [mean_arrival_ps $rest_pins]
    set branch_ps [mean_arrival_ps $branch_pins]
    set late [expr {$branch_ps - $rest_ps}]
    puts [format "clock tree: %s behind %s, %d registers, %.1f ps after the rest of its tree" \
      $tree_net_name [$head getName] [llength $branch_pins] $late]
    if {$late <= max($branch_late_ps, $allowance_ps + $branch_tolerance_ps)} continue
    set last [trunk_to $root_net $top_location [inst_location_um $head] ${prefix}_${index}_trunk]
    # The trunk's first buffer shares the tree's root net with its first
    # buffer: the trunk's length is the difference in buffers above them
    set trunk [expr {[llength [buffers_above $last]] - [llength [buffers_above $top]] + 1}]
    set input [$head findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect [output_net $last]
    remove_unloaded $old_net $top
    # Delay buffers one at a time until the branch is no longer early;
    # the last one stays only if it brings the branch nearer its target
    set delays 0
    set previous ""
    while {1} {
      estimate_parasitics -placement
      set late [expr {[mean_arrival_ps $branch_pins] - [mean_arrival_ps $rest_pins]}]
      if {$late >= $allowance_ps - $branch_tolerance_ps || $delays >= $branch_max_delays} break
      set previous $late
      incr delays
      delay_branch $input 1 ${prefix}_${index}_delay $delays
    }
    if {$previous ne "" && abs($previous - $allowance_ps) < abs($late - $allowance_ps)} {
      remove_delay_buffer $input
      incr delays -1
      estimate_parasitics -placement
      set late [expr {[mean_arrival_ps $branch_pins] - [mean_arrival_ps $rest_pins]}]
    }
    puts [format "clock tree: %s fed again from %s, %d delays, %.1f ps after the rest, allowance %.1f ps" \
      [$head getName] [$root_net getName] $delays $late $allowance_ps]
    incr added [expr {$trunk + $delays}]
    incr index
  }
  return $added
}

# ---------------------------------------------------------------------------
# 2c. Port registers' groups brought to their mean
# ---------------------------------------------------------------------------
#
# After 2b, the port registers of the gates' late branch (the input
# distributor) set the port registers' mean, and the ungated port
# registers of the valid and ready handshake (u_dist.main_valid,
# s_axis_tready, m_axis_tvalid, u_evt's pointers) came about 65 ps before
# it at SS on top run J's tree stage (placement parasitics, after repair;
# 63.8 ps at most from the mean, against 69.8 ps in run I). Each
# group that holds port registers and comes more than the window before
# their mean gets delay: in front of its gate, or, on a leaf of the
# register tree, a chain of its own for the leaf's port registers only.

proc data_port {name} {
  foreach pattern $::non_data_ports {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL"
    && ![string match ICG* [$master getName]]}]
}

# Registers on a combinational path from a data input port or to a data
# output port, by instance name
proc port_registers {} {
  set block [db_block]
  set found {}
  # Forward from the inputs to the registers' data pins
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [data_port [$bterm getName]]} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        # A scan pin reached from a scan input heads a chain; sign-off
        # times it as a port path in the functional mode
        if {[[$iterm getMTerm] getName] ni {CLK SE}} {
          dict set found [$inst getName] 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  # Backward from the outputs to the registers that drive them
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [data_port [$bterm getName]]} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}

# Port register clock pins of a clock port, by group: the gate's name, or
# the leaf buffer's name with a prefix, since a leaf's port registers get a
# chain of their own
proc port_groups {port registers} {
  set groups {}
  set pending [list [list [[[db_block] findBTerm $port] getNet] ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[string match BUF* $master]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $gate]
        }
      } elseif {[dict exists $registers [$inst getName]]} {
        set key [expr {$gate ne "" ? "gate $gate" : "leaf $driver"}]
        dict lappend groups $key "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $groups
}

# Delay buffers for a group: in front of its gate, or a chain at the
# centre of a leaf's port registers, on the leaf's net
proc delay_port_group {key pins count prefix} {
  global balance_buffer
  lassign $key kind name
  set block [db_block]
  if {$kind eq "gate"} {
    delay_branch [[$block findInst $name] findITerm CLK] $count $prefix 1
    return
  }
  set iterms {}
  set insts {}
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    lappend insts $inst
    lappend iterms [$inst findITerm [file tail $pin]]
  }
  set location [centroid_um $insts]
  set net [[lindex $iterms 0] getNet]
  for {set i 1} {$i <= $count} {incr i} {
    set net [output_net [make_clock_buffer $balance_buffer ${prefix}_$i $net $location]]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Port registers later than their mean by more than port_register_late_ps
# move up their gate's own tree, one level at a time: the clock pin goes
# to the net in front of its buffer, a buffer of the gate's tree or the
# gate's output, which keeps the register behind the same gate. In top run
# K the sign-off's latest port register was lane_data[54] (end of scan
# chain 17, behind the distributor's gates), 59.7 ps after the mean at SS,
# 27.7 ps after it at the tree stage. Returns the number of moves.
set port_register_late_ps 15
set port_register_lifts   2

proc lift_late_registers {pins} {
  global port_register_late_ps port_register_lifts
  set block [db_block]
  set moves 0
  for {set lift 0} {$lift < $port_register_lifts} {incr lift} {
    estimate_parasitics -placement
    set mean_ps [mean_arrival_ps $pins]
    set moved 0
    foreach pin $pins {
      if {[clock_arrival_ps $pin] - $mean_ps <= $port_register_late_ps} continue
      set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
      set buffer [net_driver $iterm]
      if {$buffer eq "NULL" || ![string match clkbuf_* [$buffer getName]]} continue
      set above [net_driver [$buffer findITerm A]]
      if {$above eq "NULL"} continue
      set master [[$above getMaster] getName]
      if {!([string match ICG* $master] || [string match clkbuf_* [$above getName]])} continue
      $iterm disconnect
      $iterm connect [[$buffer findITerm A] getNet]
      puts "clock tree: $pin moved up from [$buffer getName]"
      incr moved
    }
    incr moves $moved
    if {!$moved} break
  }
  return $moves
}

proc trim_port_groups {port registers} {
  global port_group_window_ps port_group_spread_ps port_group_rounds port_group_max_delays
  global chain_step_ps
  set groups [port_groups $port $registers]
  set pins [concat {*}[dict values $groups]]
  if {![llength $pins]} {
    return 0
  }
  set delays {}
  set added 0
  set index 0
  for {set round 0} {$round < $port_group_rounds} {incr round} {
    estimate_parasitics -placement
    set mean_ps [mean_arrival_ps $pins]
    set group_means {}
    dict for {key group_pins} $groups {
      dict set group_means $key [mean_arrival_ps $group_pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $group_means]]
    set floor [expr {max($mean_ps - $port_group_window_ps, $latest - $port_group_spread_ps)}]
    set count_round 0
    dict for {key group_pins} $groups {
      set early [expr {$floor - [dict get $group_means $key]}]
      if {$early <= 0} continue
      set done [expr {[dict exists $delays $key] ? [dict get $delays $key] : 0}]
      set count [expr {min(int(ceil($early / $chain_step_ps)), $port_group_max_delays - $done)}]
      if {$count < 1} continue
      delay_port_group $key $group_pins $count ${port}_port_delay_$index
      incr index
      dict set delays $key [expr {$done + $count}]
      incr count_round $count
    }
    puts [format "clock tree: %s port registers' mean %.1f ps, latest group %.1f ps, floor %.1f ps, %d delay buffers in round %d" \
      $port $mean_ps $latest $floor $count_round $round]
    incr added $count_round
    if {!$count_round} break
  }
  incr added [lift_late_registers $pins]
  estimate_parasitics -placement
  set arrivals [lmap pin $pins {clock_arrival_ps $pin}]
  puts [format "clock tree: %s %d port registers, %d groups, %.1f to %.1f ps, mean %.1f ps" \
    $port [llength $pins] [dict size $groups] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  return $added
}

proc hang_clock_gates {gates} {
  set block [db_block]
  foreach port [lsort -unique [lmap pair $gates {lindex $pair 1}]] {
    set gate_net [[output_net [$block findInst ${port}_gate_root]] getName]
    # The tree builder names the register tree's net after the pin
    # buffer's net, with _regs
    foreach {net prefix allowance} [list \
        ${port}_root_regs ${port}_register_feed $::register_branch_allowance_ps \
        $gate_net ${port}_gate_feed $::gate_branch_allowance_ps] {
      set added [refeed_late_branches $net $prefix $allowance]
      puts "clock tree: $net, $added buffers to feed late branches again"
    }
    balance_gate_tree $gates $port [$block findInst ${port}_gate_root]
  }
  set registers [port_registers]
  puts "clock tree: [dict size $registers] port registers"
  foreach port [lsort -unique [lmap pair $gates {lindex $pair 1}]] {
    puts "clock tree: $port, [trim_port_groups $port $registers] buffers for port registers"
  }
}

# ---------------------------------------------------------------------------
# 3. The lanes' trunk, the register tree's root chain, lane trims
# ---------------------------------------------------------------------------

# Repeaters from a driver's location to a point, one at least every trunk
# step, the last at the point. Returns the last repeater.
proc trunk_to {input_net from to prefix} {
  global trunk_buffer trunk_step_um
  set length [distance_um $from $to]
  set count [expr {max(1, int(ceil($length / $trunk_step_um)))}]
  lassign $from x0 y0
  lassign $to x1 y1
  # Along x first, then y: the spine runs east-west
  set span_x [expr {abs($x1 - $x0)}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= $span_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $span_x)}]
    }
    set buffer [make_clock_buffer $trunk_buffer ${prefix}_$i $net [list $x $y]]
    set net [output_net $buffer]
  }
  return $buffer
}

# Lane clock pins by their x on the spine, west first: lanes one above the
# other share a junction midway between their pins
proc lane_junctions {lane_pins halo} {
  set junctions {}
  foreach pair $lane_pins {
    lassign $pair inst_name pin_name
    lassign [beside_macro_pin $inst_name $pin_name $halo] x y
    dict lappend junctions [format %.3f $x] [list $inst_name $pin_name $y]
  }
  set ordered {}
  foreach x [lsort -real [dict keys $junctions]] {
    set members [dict get $junctions $x]
    set ys [lmap member $members {lindex $member 2}]
    lappend ordered [list $x [mean $ys] $members]
  }
  return $ordered
}

# A trunk from the pin buffer along the spine to each lane pair's x, a
# leaf beside each lane pin. Each pair has its own trunk from the pin: fed
# through the western pair's junction, the eastern pair came 71 ps later
# (trial), which the root chain then had to add to every register.
proc build_lane_trunk {lane_pins port settings} {
  dict with settings {}
  set block [db_block]
  set pin_buffer [$block findInst ${port}_pin_buffer]
  set source_net [$block findNet ${port}_root]
  set from [inst_location_um $pin_buffer]
  set plan {}
  set index 0
  set junction_index 0
  foreach junction [lane_junctions $lane_pins $halo_um] {
    lassign $junction x y members
    set repeater [trunk_to $source_net $from [list $x $y] lane_trunk_${junction_index}]
    set tap_net [[output_net $repeater] getName]
    foreach member $members {
      lassign $member inst_name pin_name
      set location [beside_macro_pin $inst_name $pin_name $halo_um]
      set leaf [hang_macro_clock $inst_name $pin_name $tap_net $leaf_buffer \
        lane_clock_leaf_$index $location]
      dict set plan $inst_name [dict create pin $pin_name leaf $leaf location $location \
        tap $tap_net delays 0]
      incr index
    }
    incr junction_index
  }
  return $plan
}

# Each lane's target: the mean arrival of the top registers that drive it,
# less the lane's own insertion
proc lane_targets {plan lead_ps} {
  set targets {}
  dict for {inst_name entry} $plan {
    set pins [dict get $entry driving_pins]
    set registers_ps [mean_arrival_ps $pins]
    dict set targets $inst_name [list [llength $pins] $registers_ps [expr {$registers_ps - $lead_ps}]]
  }
  return $targets
}

# How far the lanes are behind their targets: the most any lane is late
proc lanes_late_ps {plan lead_ps} {
  set late -1e9
  dict for {inst_name target} [lane_targets $plan $lead_ps] {
    set arrival [clock_arrival_ps $inst_name/[dict get $plan $inst_name pin]]
    set late [expr {max($late, $arrival - [lindex $target 2])}]
  }
  return $late
}

# The register tree's root loads: the loads of the pin buffer's net other
# than the lanes' trunk
proc register_tree_roots {port} {
  set found {}
  foreach iterm [[[db_block] findNet ${port}_root] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match lane_trunk_* [$inst getName]]} continue
    lappend found $iterm
  }
  return $found
}

# A chain of buffers between the pin buffer and the register tree's root,
# so that the registers arrive later by the chain's delay. Each call puts
# new buffers at the chain's head, then spreads the whole chain evenly
# along the way from the pin buffer to the tree's root buffer, its head at
# the pin buffer: the pin buffer then drives short wires only. Driving the
# tree's far root itself, it took the lanes' trunk about 160 ps late in a
# trial.
set root_chain {}
set root_chain_end ""

proc lengthen_root_chain {port count} {
  global chain_buffer root_chain root_chain_end
  set block [db_block]
  set roots [register_tree_roots $port]
  if {![llength $roots]} {
    error "no register tree root on ${port}_root"
  }
  if {$root_chain_end eq ""} {
    set root_chain_end [inst_location_um [[lindex $roots 0] getInst]]
  }
  set from [inst_location_um [$block findInst ${port}_pin_buffer]]
  # New buffers at the head: the current loads move behind the last new one
  set net [$block findNet ${port}_root]
  set added {}
  for {set i 0} {$i < $count} {incr i} {
    set name root_chain_[expr {[llength $root_chain] + $i}]
    set buffer [make_clock_buffer $chain_buffer $name $net $from]
    lappend added $buffer
    set net [output_net $buffer]
  }
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $net
  }
  set root_chain [concat $added $root_chain]
  set total [llength $root_chain]
  set index 1
  foreach buffer $root_chain {
    set fraction [expr {double($index - 1) / $total}]
    set x [expr {[lindex $from 0] + $fraction * ([lindex $root_chain_end 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $fraction * ([lindex $root_chain_end 1] - [lindex $from 1])}]
    place_at $buffer [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    incr index
  }
  return $count
}

# Delay buffers in front of a lane's leaf
proc delay_lane_leaf {entry name} {
  global lane_delay_buffer
  set block [db_block]
  set leaf [$block findInst [dict get $entry leaf]]
  set input [$leaf findITerm A]
  set tap [$input getNet]
  set buffer [make_clock_buffer $lane_delay_buffer $name $tap [dict get $entry location]]
  $input disconnect
  $input connect [output_net $buffer]
}

# Steps 3 and 4 of the plan for the lanes: trunk, root chain, trims
proc hang_lanes {lane_pins port settings} {
  global chain_step_ps chain_max_buffers lane_tolerance_ps lane_max_delays
  set lead_ps [dict get $settings lead_ps]
  set plan [build_lane_trunk $lane_pins $port $settings]
  set clock_pins [register_clock_pins]
  dict for {inst_name entry} $plan {
    dict set plan $inst_name driving_pins [driving_register_pins $inst_name $clock_pins]
  }
  estimate_parasitics -placement

  # Root chain: guessed from the most late lane, then lengthened one
  # buffer at a time until no lane is late
  # The chain's head first, so that the lanes are timed on a short pin net
  set chain [lengthen_root_chain $port 1]
  estimate_parasitics -placement
  dict for {inst_name target} [lane_targets $plan $lead_ps] {
    puts [format "clock tree: %s pin at %.1f ps, target %.1f ps" $inst_name \
      [clock_arrival_ps $inst_name/[dict get $plan $inst_name pin]] [lindex $target 2]]
  }
  set late [lanes_late_ps $plan $lead_ps]
  puts "clock tree: lanes late by up to [format %.1f $late] ps on the chain head alone"
  if {$late > 0} {
    incr chain [lengthen_root_chain $port [expr {max(1, int(floor($late / $chain_step_ps)))}]]
    estimate_parasitics -placement
    set late [lanes_late_ps $plan $lead_ps]
    while {$late > 0 && $chain < $chain_max_buffers} {
      incr chain [lengthen_root_chain $port 1]
      estimate_parasitics -placement
      set late [lanes_late_ps $plan $lead_ps]
    }
  }
  puts "clock tree: root chain of $chain buffers, lanes late by up to [format %.1f $late] ps"
  if {$late > $lane_tolerance_ps} {
    error "lanes still late by $late ps after $chain root chain buffers"
  }

  # Lanes early by more than the tolerance: delay in front of their leaf
  for {set round 0} {$round < $lane_max_delays} {incr round} {
    set added 0
    dict for {inst_name target} [lane_targets $plan $lead_ps] {
      set entry [dict get $plan $inst_name]
      set arrival [clock_arrival_ps $inst_name/[dict get $entry pin]]
      if {[lindex $target 2] - $arrival <= $lane_tolerance_ps} continue
      set delays [dict get $entry delays]
      delay_lane_leaf $entry lane_clock_delay_${inst_name}_$delays
      dict set plan $inst_name delays [expr {$delays + 1}]
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }

  # Plan entries as the clock report reads them
  dict for {inst_name target} [lane_targets $plan $lead_ps] {
    lassign $target registers registers_ps target_ps
    dict set plan $inst_name registers $registers
    dict set plan $inst_name registers_ps $registers_ps
    dict set plan $inst_name target_ps $target_ps
    dict set plan $inst_name moves [dict get $plan $inst_name delays]
    dict unset plan $inst_name driving_pins
  }
  return $plan
}

# ---------------------------------------------------------------------------
# The whole plan, in place of the flow library's macro leaves
# ---------------------------------------------------------------------------

proc hang_macro_clocks_by_master {pins clock_net macro_leaves} {
  set block [db_block]
  set lane_pins {}
  set sram_pins {}
  foreach pair $pins {
    set master [[[$block findInst [lindex $pair 0]] getMaster] getName]
    if {$master eq "dle_lane"} {
      lappend lane_pins $pair
    } elseif {[dict exists $macro_leaves $master]} {
      dict lappend sram_pins $master $pair
    } else {
      error "no clock leaf settings for macro master $master"
    }
  }
  set lane_settings [dict get $macro_leaves dle_lane]

  hang_clock_gates $::top_clock_gates
  set plan [hang_lanes $lane_pins $clock_net $lane_settings]
  dict for {master group} $sram_pins {
    set settings [dict get $macro_leaves $master]
    dict set settings leaf_prefix [dict get $settings leaf_prefix]_$master
    set plan [dict merge $plan [hang_macro_clocks $group $clock_net $settings]]
  }
  return $plan
}

# ---------------------------------------------------------------------------
# LVT clock buffers after each electrical repair
# ---------------------------------------------------------------------------

# The plan's clock buffers are LVT. The electrical repair splits a long clock
# wire with the first buffer that meets its limits, and in top run H that
# was SLVT eight times (wire25268 to wire25275, after the tree). A buffer
# that drives a clock pin takes its LVT twin, which has the same footprint,
# so nothing moves. Repair of data nets is left as it was.
set slvt_suffix _ASAP7_75t_SL
set lvt_suffix  _ASAP7_75t_L

# Nets of the clock network, by name, as the timer traces them now
proc clock_net_names {} {
  set names {}
  foreach net [sta::find_all_clk_nets] {
    dict set names [$net getName] 1
  }
  return $names
}

proc clock_buffers_to_lvt {} {
  global slvt_suffix lvt_suffix
  set db [ord::get_db]
  set clock_nets [clock_net_names]
  set swapped 0
  foreach inst [[db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match BUF*$slvt_suffix $name]} continue
    set output [output_net $inst]
    if {$output eq "NULL" || ![dict exists $clock_nets [$output getName]]} continue
    set twin [$db findMaster [string map [list $slvt_suffix $lvt_suffix] $name]]
    if {$twin eq "NULL"} {
      error "clock buffer [$inst getName]: no LVT twin of $name"
    }
    $inst swapMaster $twin
    incr swapped
  }
  puts "clock tree: $swapped SLVT buffers on clock nets swapped to LVT"
  return $swapped
}

if {[info commands repair_design] ne "" && [info commands electrical_repair] eq ""} {
  rename repair_design electrical_repair
  proc repair_design {args} {
    electrical_repair {*}$args
    clock_buffers_to_lvt
  }
}
