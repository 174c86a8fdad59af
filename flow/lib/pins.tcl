# ============================================================================
# pins.tcl : pin placement by interface group
# ============================================================================

# Track grid of the pin layers: offset and pitch in um
set pin_tracks {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
}
set pin_width  0.024
set pin_length 0.096

# Port names that match a group's patterns, in bus and bit order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place groups of pins along one edge, in order, from the low end of a span
# to its high end, with a gap of a few tracks between groups. Edges: bottom
# and top run in x on a vertical layer; left and right run in y on a
# horizontal one.
proc place_pin_groups {edge layer span_start span_end groups {group_gap_tracks 8}} {
  global pin_tracks pin_width pin_length

  lassign [dict get $pin_tracks $layer] offset pitch
  set pin_count 0
  foreach {group patterns} $groups {
    set names [ports_matching $patterns]
    if {![llength $names]} {
      error "pin group $group matches no port"
    }
    dict set members $group $names
    incr pin_count [llength $names]
  }
  set slots [expr {$pin_count + $group_gap_tracks * ([llength $groups] / 2 - 1)}]
  set step [expr {floor(($span_end - $span_start) / $pitch / $slots)}]
  if {$step < 1} {
    error "$pin_count pins do not fit on $layer between $span_start and $span_end um"
  }

  set die [[ord::get_db_block] getDieArea]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  set track [expr {ceil(($span_start - $offset) / $pitch)}]
  set used 0
  dict for {group names} $members {
    if {$used} {
      set track [expr {$track + $group_gap_tracks * $step}]
    }
    foreach name $names {
      set along [expr {$offset + $track * $pitch}]
      switch $edge {
        bottom { set location [list $along 0];         set size [list $pin_width $pin_length] }
        top    { set location [list $along $die_y1];   set size [list $pin_width $pin_length] }
        left   { set location [list 0 $along];         set size [list $pin_length $pin_width] }
        right  { set location [list $die_x1 $along];   set size [list $pin_length $pin_width] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      set track [expr {$track + $step}]
    }
    set used 1
  }
  return [expr {$step * $pitch}]
}
