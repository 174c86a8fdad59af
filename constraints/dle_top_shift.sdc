# ============================================================================
# dle_top_shift.sdc : dle_top constraints in scan shift mode
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clocks at the shift rate of 100 MHz
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  5  [get_clocks {core_clk apb_clk}]
set_max_transition 60 -clock_path [get_clocks {core_clk apb_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the resets bypass their synchronisers
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds both resets released for the whole shift,
# so they neither launch nor cross in this mode
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Variation and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The histogram SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

set_max_transition 100 [current_design]

# ----------------------------------------------------------------------------
# Ports: driver and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Crossings between core_clk and apb_clk
# ----------------------------------------------------------------------------

# The tester drives the two clock ports apart; chains never cross domains,
# so the functional crossings keep the same bound as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
# Hold between asynchronous domains
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold between asynchronous domains
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Port budgets: the tester's 4000 ps of 10000 ps each way
# ----------------------------------------------------------------------------

if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]
set shift_budget 4000

# Chain 20 is the apb_clk chain
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[20]}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[20]}]
set core_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid
                             time_us* m_axis_tready scan_en test_mode}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max $shift_budget $core_inputs
set_input_delay  {*}$core_outside -min 0             $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0             $core_outputs
set_input_delay  {*}$apb_outside  -max $shift_budget $apb_inputs
set_input_delay  {*}$apb_outside  -min 0             $apb_inputs
set_output_delay {*}$apb_outside  -max $shift_budget $apb_outputs
set_output_delay {*}$apb_outside  -min 0             $apb_outputs
