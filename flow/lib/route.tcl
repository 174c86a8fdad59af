# ============================================================================
# route.tcl : routing settings, extraction and route figures
# ============================================================================

# Share of each layer's tracks held back from global routing, as the
# platform's own setting
set routing_adjustment 0.25

proc set_routing_resources {signal_layers clock_layers} {
  global routing_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
}

# Extracted parasitics of the routed database, read into every corner
# The kit gives one set of extraction rules, so both corners share it.
proc extract_routed_parasitics {spef corners} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Violations in a detailed router's report
proc drc_count {path} {
  set count 0
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Timing figures at the slow and fast corners
proc corner_timing_figures {name} {
  set figures [report_setup $name]
  dict set figures hold_ss_ps [format %.1f [corner_slack_ps SS min]]
  dict set figures hold_ff_ps [format %.1f [corner_slack_ps FF min]]
  return $figures
}
