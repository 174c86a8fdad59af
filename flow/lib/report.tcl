# ============================================================================
# report.tcl : stage reports, figures and layout picture
# ============================================================================

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Standard-cell area and count, taps and fill left out
proc std_cell_figures {} {
  set area 0.0
  set count 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $area $count $slvt]
}

# Core area less macros and their keep-outs
proc free_core_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - double($dx) * $dy}]
    }
  }
  return [expr {$free / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# Figures of a stage, one per line, for runs.csv
proc write_figures {name figures} {
  set channel [open [report_file $name.figures] w]
  dict for {key value} $figures {
    puts $channel [format "%-22s %s" $key $value]
  }
  close $channel
}

proc placement_figures {} {
  lassign [std_cell_figures] area count slvt
  set free [free_core_area]
  return [dict create \
    cells          $count \
    cell_area_um2  [format %.1f $area] \
    utilisation    [format %.3f [expr {$area / $free}]] \
    slvt_share     [format %.3f [expr {double($slvt) / $count}]]]
}

# Setup at SS, with derates and uncertainty from the SDC
proc report_setup {name} {
  set path [report_file $name.timing.rpt]
  report_worst_slack -max > $path
  report_tns >> $path
  report_checks -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $path
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0 -format end >> $path
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return [dict create \
    wns_ps [format %.1f [expr {min($worst, 0.0)}]] \
    tns_ps [format %.1f $total] \
    worst_slack_ps [format %.1f $worst]]
}

# Layout picture
# 1000 pixels keep the placed lane under 1.5 MB with its macro names and pin
# band readable; at 1600 it took 2.5 MB.
set layout_image_width 1000

proc save_layout_image {path} {
  global layout_image_width
  save_image -width $layout_image_width $path
}
