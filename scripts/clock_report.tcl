# ============================================================================
# clock_report.tcl : the clock tree of a level's final layout at SS and FF
# ============================================================================
#
# Reads the final database with its extracted parasitics at SS and FF, in
# the functional mode, and writes reports/final.clock_report:
# - the slew of every clock net of the tree, worst per net, with the nets
#   over the limit at SS named;
# - the Vt of each cell that drives a clock net (the plan's clock buffers
#   are LVT);
# - register insertion (min, mean, max) and skew per clock;
# - each SRAM clock pin's arrival against its target, 30 ps before the mean
#   arrival at the registers that drive it (specification, section 4.2);
# - at the top, each lane clock pin's arrival against the arrival it needs:
#   the mean arrival at the top registers that talk to the lane, less the
#   lane's own insertion.
# Both corners share one session. core_clk and apb_clk are plain clocks, so
# their latencies do not mix corners as a generated clock's would; each
# figure is taken from the paths of its own corner. A clock net over the
# limit at SS, a clock-net driver that is not LVT, or a missing input,
# fails the run.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/$level/clock.tcl

# A limit from the environment may tighten a limit, never loosen it
proc tighter_limit {name limit} {
  if {![info exists ::env($name)]} {
    return $limit
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value > $limit} {
    error "$name '$value' is no tighter than $limit"
  }
  return $value
}

# The constraints' clock-path transition limit
set clock_net_limit_ps  [tighter_limit CLOCK_NET_LIMIT_PS 60]
set judged_corner       SS
set report_corners      {SS FF}
# Specification, section 4.2: SRAM clock 30 ps before its registers
set sram_lead_ps        30
# Clock gate pins: the clock enters at CLK and leaves at GCLK
set gate_clock_pin      CLK
set gate_output_pin     GCLK
set lane_master         dle_lane
set worst_net_rows      20
# Plan, Vt: clock buffers LVT. A clock net's driver of another Vt fails.
set clock_cell_vt       _ASAP7_75t_L
set vt_suffixes         {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT}
set out_path            $build_dir/reports/final.clock_report

# A report of an earlier run must not stand for this one, nor feed the top
file delete -force $out_path

foreach path [list $build_dir/final.odb $build_dir/final.spef] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

read_corner_views $report_corners
read_db $build_dir/final.odb
foreach corner $report_corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ============================================================================
# Clock network
# ============================================================================

# Clock pins of the timer's registers, macros and lanes included: the walk
# ends there
proc endpoint_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    dict set found [get_full_name $pin] 1
  }
  return $found
}

proc output_pins {inst} {
  return [get_pins -of_objects $inst -filter "direction == output"]
}

# Pins of a net: its driver and its loads, ports as pins
proc net_pins {net} {
  set pins [get_pins -of_objects $net]
  foreach port [get_ports -quiet -of_objects $net] {
    lappend pins [sta::get_port_pin_error pin [get_full_name $port]]
  }
  return $pins
}

# Output nets that the clock reaches through a load pin. A buffer or an
# inverter passes it on; a clock gate passes it from its clock pin; a
# register, SRAM or lane clock pin ends it. Any other load is an error, so
# that no branch of the tree is skipped.
proc next_clock_nets {pin endpoints} {
  global gate_clock_pin gate_output_pin clock_gate_master
  set name [get_full_name $pin]
  if {[dict exists $endpoints $name]} {
    return {}
  }
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    error "clock reaches $name, whose cell has no timing view"
  }
  set cell_name [$cell name]
  set port_name [$pin port_name]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    set outputs [output_pins $inst]
  } elseif {[string match $clock_gate_master $cell_name] && $port_name eq $gate_clock_pin} {
    set outputs [get_pins -of_objects $inst -filter "name == $gate_output_pin"]
  } else {
    error "clock reaches $name ($cell_name), neither a tree cell nor a register clock pin"
  }
  set nets {}
  foreach output $outputs {
    set net [$output net]
    # Dummy loads that balance the tree drive nothing
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Every net of a clock's tree, from its source ports to the register, SRAM
# and lane clock pins, as a dict of net name to its pins
proc clock_tree_nets {clock endpoints} {
  set pending {}
  foreach source [get_property $clock sources] {
    # A port's pin reaches its net through the port's term
    set net [[$source term] net]
    if {$net eq "NULL"} {
      error "clock [get_name $clock] has no net at its source [get_full_name $source]"
    }
    lappend pending $net
  }
  set tree {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $tree $net_name]} continue
    set pins [net_pins $net]
    dict set tree $net_name $pins
    foreach pin $pins {
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      lappend pending {*}[next_clock_nets $pin $endpoints]
    }
  }
  return $tree
}

# Every pin that the timer puts on a clock network must lie on a walked net
proc check_walk_covers_clock_pins {walked_pins} {
  set missed {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} continue
    if {![dict exists $walked_pins [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  if {[llength $missed]} {
    error "[llength $missed] clock pins lie on no walked clock net, first [lindex $missed 0]"
  }
}

# ============================================================================
# Slew
# ============================================================================

# Worst slew of a pin at one corner, rise or fall, in ps
proc pin_slew_ps {pin corner} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [string trim [$vertex slew_scenes_string $edge $scenes max 0 3]]
      if {![string is double -strict $slew]} {
        error "unread slew '$slew' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Worst slew of each clock net at one corner, as {net slew pin}, worst first
proc net_slews {tree corner} {
  set rows {}
  dict for {net_name pins} $tree {
    set worst -1.0
    set worst_pin ""
    foreach pin $pins {
      set slew [pin_slew_ps $pin $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend rows [list $net_name $worst $worst_pin]
  }
  return [lsort -real -decreasing -index 1 $rows]
}

proc rows_over {rows limit_ps} {
  set found {}
  foreach row $rows {
    if {[lindex $row 1] > $limit_ps} {
      lappend found $row
    }
  }
  return $found
}

# ============================================================================
# Arrival
# ============================================================================

# Late arrival of each clock's rising edge at a pin, at one corner, in ps.
# A path's tag names its corner and clock: "4 SS ^max core_clk ^ (clock
# prop) ...".
proc clock_arrivals {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![string match "*(clock prop)*" $tag]} continue
    if {![regexp {^\S+ (\S+) \S+ (\S+) (\^|v) \(clock prop\)} $tag -> path_corner clock edge]} {
      $paths finish
      error "unread path tag '$tag' at $pin_name"
    }
    if {$path_corner ne $corner || $edge ne "^"} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
      dict set arrivals $clock $arrival
    }
  }
  $paths finish
  if {![dict size $arrivals]} {
    error "no propagated clock reaches $pin_name at $corner"
  }
  return $arrivals
}

# Arrival of one clock at a pin, at one corner
proc clock_arrival_of {pin_name clock corner} {
  set arrivals [clock_arrivals $pin_name $corner]
  if {![dict exists $arrivals $clock]} {
    error "$clock does not reach $pin_name at $corner"
  }
  return [dict get $arrivals $clock]
}

# Arrivals at every register clock pin, per clock: {clock {pin arrival ...}}
proc register_arrivals {clock_pins corner} {
  set by_clock {}
  dict for {inst_name pin} $clock_pins {
    dict for {clock arrival} [clock_arrivals $pin $corner] {
      dict set by_clock $clock $pin $arrival
    }
  }
  return $by_clock
}

proc insertion_figures {arrivals} {
  set values [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest   [tcl::mathfunc::max {*}$values]
  return [dict create \
    registers         [llength $values] \
    insertion_min_ps  [format %.1f $earliest] \
    insertion_mean_ps [format %.1f [mean $values]] \
    insertion_max_ps  [format %.1f $latest] \
    skew_ps           [format %.1f [expr {$latest - $earliest}]]]
}

# Mean arrival of one clock over a set of register clock pins
proc mean_arrival {pins arrivals} {
  set values {}
  foreach pin $pins {
    lappend values [dict get $arrivals $pin]
  }
  return [mean $values]
}

# Clock pins of the registers that a macro's outputs reach
proc receiving_register_pins {inst_name clock_pins} {
  set outputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  set found {}
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name]} {
      lappend found [dict get $clock_pins $name]
    }
  }
  return $found
}

# Macro clock pins on the walked tree, as {instance pin master}
proc macro_clock_pins_on {tree endpoints} {
  set found {}
  dict for {net_name pins} $tree {
    foreach pin $pins {
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      set name [get_full_name $pin]
      if {![dict exists $endpoints $name]} continue
      set inst [$pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      if {![[$db_inst getMaster] isBlock]} continue
      lappend found [list [get_full_name $inst] $name [[$db_inst getMaster] getName]]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# ============================================================================
# Lane insertion, at the top
# ============================================================================

# SS: the lane's final stage writes its mean register insertion. FF: the
# lane's own clock report gives it, so the lane's report runs first.
proc lane_insertion_ps {corner} {
  global lane_dir judged_corner
  if {$corner eq $judged_corner} {
    set path $lane_dir/final.clock
    if {![file exists $path]} {
      error "missing lane insertion $path"
    }
    set channel [open $path]
    set value [string trim [read $channel]]
    close $channel
  } else {
    set path $lane_dir/reports/final.clock_report
    if {![file exists $path]} {
      error "missing lane clock report $path: run the lane's clock report first"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line "^figure $corner.core_clk.insertion_mean_ps\\s+(\\S+)$" $text -> value]} {
      error "no $corner insertion of core_clk in $path"
    }
  }
  if {![string is double -strict $value]} {
    error "unread lane insertion '$value' from $path"
  }
  return $value
}

# The cell that drives each net of the tree, as {instance master}; a port
# drives the root and is left out
proc clock_net_drivers {tree} {
  set drivers {}
  dict for {net_name pins} $tree {
    foreach pin $pins {
      if {[$pin is_top_level_port] || ![$pin is_driver]} continue
      set inst [$pin instance]
      dict set drivers [get_full_name $inst] [get_property $inst ref_name]
    }
  }
  return $drivers
}

# Vt of a master by its name's suffix; none for a cell outside the kit's
# three flavours (a macro)
proc master_vt {master} {
  global vt_suffixes
  foreach {suffix vt} $vt_suffixes {
    if {[string match *$suffix $master]} {
      return $vt
    }
  }
  return none
}

# ============================================================================
# Report
# ============================================================================

set endpoints [endpoint_clock_pins]
set tree {}
foreach clock [all_clocks] {
  set tree [dict merge $tree [clock_tree_nets $clock $endpoints]]
}
set walked_pins {}
dict for {net_name pins} $tree {
  foreach pin $pins {
    dict set walked_pins [get_full_name $pin] 1
  }
}
check_walk_covers_clock_pins $walked_pins
puts "clock report: [dict size $tree] clock nets, [dict size $walked_pins] pins"

set clock_pins  [register_clock_pins]
set macro_pins  [macro_clock_pins_on $tree $endpoints]
set figures     {}
set failures    {}
set lines       {}

proc line {text} {
  global lines
  lappend lines $text
}

proc figure {key value} {
  global figures
  dict set figures $key $value
}

line "Clock report of $design, final layout, functional mode (ps)"
line ""

# Clock nets
foreach corner $report_corners {
  set rows [net_slews $tree $corner]
  set over [rows_over $rows $clock_net_limit_ps]
  lassign [lindex $rows 0] worst_net worst_slew worst_pin
  figure $corner.clock_nets             [llength $rows]
  figure $corner.clock_pins             [dict size $walked_pins]
  figure $corner.clock_nets_over_limit  [llength $over]
  figure $corner.worst_clock_net_slew_ps [format %.1f $worst_slew]
  figure $corner.worst_clock_net        $worst_net
  if {$corner eq $judged_corner} {
    set judged "judged against $clock_net_limit_ps ps"
  } else {
    set judged "for information, judged at $judged_corner only"
  }
  line "Clock nets at $corner: [llength $rows] nets, [dict size $walked_pins] pins, $judged"
  line [format "  %-6s %8s  %-50s %s" rank slew net pin]
  set shown [lrange $rows 0 [expr {$worst_net_rows - 1}]]
  if {$corner eq $judged_corner && [llength $over] > [llength $shown]} {
    set shown $over
  }
  set rank 0
  foreach row $shown {
    lassign $row net slew pin
    incr rank
    line [format "  %-6d %8.1f  %-50s %s" $rank $slew $net $pin]
  }
  line "  nets over $clock_net_limit_ps ps: [llength $over]"
  line ""
  if {$corner eq $judged_corner && [llength $over]} {
    lappend failures [format "%d clock nets over %s ps at %s, worst %s at %.1f ps" \
      [llength $over] $clock_net_limit_ps $corner $worst_net $worst_slew]
  }
}

# Clock cells by Vt
set drivers [clock_net_drivers $tree]
set vt_counts [dict create SLVT 0 LVT 0 RVT 0 none 0]
set off_vt {}
dict for {inst master} $drivers {
  set vt [master_vt $master]
  dict incr vt_counts $vt
  if {$vt ne "none" && ![string match *$clock_cell_vt $master]} {
    lappend off_vt "$inst ($master)"
  }
}
line "Cells driving clock nets: [dict size $drivers]"
dict for {vt count} $vt_counts {
  line [format "  %-6s %6d" $vt $count]
  figure clock_driver_cells_$vt $count
}
foreach cell [lrange $off_vt 0 [expr {$worst_net_rows - 1}]] {
  line "  not LVT: $cell"
}
line ""
if {[llength $off_vt]} {
  lappend failures "[llength $off_vt] cells driving clock nets are not LVT, first [lindex $off_vt 0]"
}

# Register insertion per clock
line "Register insertion, late rising-edge arrival"
line [format "  %-8s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max skew]
set register_arrivals_by_corner {}
foreach corner $report_corners {
  set by_clock [register_arrivals $clock_pins $corner]
  dict set register_arrivals_by_corner $corner $by_clock
  foreach clock [lsort [dict keys $by_clock]] {
    set values [insertion_figures [dict get $by_clock $clock]]
    dict with values {}
    line [format "  %-8s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock $corner $registers \
      $insertion_min_ps $insertion_mean_ps $insertion_max_ps $skew_ps]
    dict for {key value} $values {
      figure $corner.$clock.$key $value
    }
  }
}
line ""

# SRAM and lane clock pins
# A macro's registers are those of the clock that reaches its clock pin.
proc macro_rows {kind corner} {
  global macro_pins clock_pins register_arrivals_by_corner sram_lead_ps lane_master
  set rows {}
  foreach entry $macro_pins {
    lassign $entry inst_name pin_name master
    set is_lane [expr {$master eq $lane_master}]
    if {($kind eq "lane") != $is_lane} continue
    set arrivals [clock_arrivals $pin_name $corner]
    if {[dict size $arrivals] != 1} {
      error "$pin_name takes [dict size $arrivals] clocks"
    }
    lassign $arrivals clock arrival
    set register_arrivals [dict get $register_arrivals_by_corner $corner $clock]
    set drivers {}
    foreach pin [driving_register_pins $inst_name $clock_pins] {
      if {[dict exists $register_arrivals $pin]} {
        lappend drivers $pin
      }
    }
    set receivers {}
    if {$is_lane} {
      foreach pin [receiving_register_pins $inst_name $clock_pins] {
        if {[dict exists $register_arrivals $pin]} {
          lappend receivers $pin
        }
      }
    }
    set talkers [lsort -unique [concat $drivers $receivers]]
    if {![llength $talkers]} {
      error "no $clock register talks to $inst_name"
    }
    set registers_ps [mean_arrival $talkers $register_arrivals]
    set drivers_ps   [expr {[llength $drivers] ? [mean_arrival $drivers $register_arrivals] : ""}]
    set receivers_ps [expr {[llength $receivers] ? [mean_arrival $receivers $register_arrivals] : ""}]
    if {$is_lane} {
      set lead_ps [lane_insertion_ps $corner]
    } else {
      set lead_ps $sram_lead_ps
    }
    set target_ps [expr {$registers_ps - $lead_ps}]
    lappend rows [dict create instance $inst_name clock $clock drivers [llength $drivers] \
      receivers [llength $receivers] drivers_ps $drivers_ps receivers_ps $receivers_ps \
      registers_ps $registers_ps lead_ps $lead_ps \
      target_ps $target_ps arrival_ps $arrival error_ps [expr {$arrival - $target_ps}]]
  }
  return $rows
}

# A mean in ps, or a dash where no register takes part
proc format_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

proc write_macro_rows {kind title} {
  global report_corners
  line $title
  line [format "  %-44s %-6s %4s %4s %8s %8s %9s %8s %8s %8s %7s" \
    instance corner drv rcv drv_mean rcv_mean registers lead target arrival error]
  set count 0
  foreach corner $report_corners {
    foreach row [macro_rows $kind $corner] {
      dict with row {}
      line [format "  %-44s %-6s %4d %4d %8s %8s %9.1f %8.1f %8.1f %8.1f %7.1f" $instance $corner \
        $drivers $receivers [format_ps $drivers_ps] [format_ps $receivers_ps] \
        $registers_ps $lead_ps $target_ps $arrival_ps $error_ps]
      figure $corner.$instance.clock_error_ps [format %.1f $error_ps]
      incr count
    }
  }
  line ""
  return $count
}

set sram_rows [write_macro_rows sram \
  "SRAM clock pins: target = mean arrival at the driving registers - $sram_lead_ps ps"]
if {!$sram_rows} {
  error "no SRAM clock pin on the tree of $design"
}
if {$design eq "dle_top"} {
  set lane_rows [write_macro_rows lane \
    "Lane clock pins: target = mean arrival at the top registers that drive or take the lane - lane insertion"]
  if {!$lane_rows} {
    error "no lane clock pin on the tree of $design"
  }
}

line "Figures"
dict for {key value} $figures {
  line [format "figure %-48s %s" $key $value]
}
line ""
if {[llength $failures]} {
  foreach failure $failures {
    line "FAIL $failure"
  }
} else {
  line "PASS clock nets within $clock_net_limit_ps ps at $judged_corner, clock cells LVT"
}

file mkdir [file dirname $out_path]
set channel [open $out_path w]
puts $channel [join $lines \n]
close $channel
puts "clock report: written $out_path"

if {[llength $failures]} {
  error [join $failures "; "]
}
