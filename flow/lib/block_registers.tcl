# ============================================================================
# block_registers.tcl : registers placed next to the block pins they drive
# ============================================================================

# Distance in um from a block's keep-out to the register's row
set block_register_gap 0.54
set row_height         0.27
set site_width         0.054

# The block pin that a register drives, through at most a few single-input
# cells (the inverter that mapping puts on QN, or a buffer)
proc block_pin_driven_by {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return $iterm
      }
      if {[regexp {^(INV|BUF|HB)} [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# Place a register on the row just outside the block's keep-out, at the x of
# the pin, on the side of the block's edge that holds the pin
proc place_next_to_pin {inst pin} {
  global block_register_gap row_height site_width macro_halo
  set block_box [[$pin getInst] getBBox]
  set pin_box   [$pin getBBox]
  set pin_x     [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y     [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set block_y0  [ord::dbu_to_microns [$block_box yMin]]
  set block_y1  [ord::dbu_to_microns [$block_box yMax]]
  set height    [ord::dbu_to_microns [[$inst getMaster] getHeight]]

  if {$pin_y - $block_y0 < $block_y1 - $pin_y} {
    set y [expr {$block_y0 - $macro_halo - $block_register_gap - $height}]
    set y [expr {floor($y / $row_height + 1e-9) * $row_height}]
  } else {
    set y [expr {$block_y1 + $macro_halo + $block_register_gap}]
    set y [expr {ceil($y / $row_height - 1e-9) * $row_height}]
  }
  set x [expr {floor($pin_x / $site_width + 1e-9) * $site_width}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Hold the registers whose names match the patterns next to their block
# pins during global placement; returns the held instances. Copies that
# drive one block each are only near their block if placed so: the placer
# puts a register anywhere between its one source and its one load.
proc hold_block_registers {patterns} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![matches_any $name $patterns]} continue
    set pin [block_pin_driven_by $inst]
    if {$pin eq "NULL"} {
      error "register $name drives no block pin"
    }
    place_next_to_pin $inst $pin
    lappend held $inst
  }
  puts "block registers: [llength $held] held next to their block pins"
  return $held
}

# Let detailed placement legalise the held registers with the rest
proc release_block_registers {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
