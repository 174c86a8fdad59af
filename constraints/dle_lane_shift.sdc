# ============================================================================
# dle_lane_shift.sdc : dle_lane constraints in scan shift mode
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# core_clk at the shift rate of 100 MHz
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  5  [get_clocks core_clk]
set_max_transition 60 -clock_path [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode is on
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set_max_transition 100 [current_design]

# ----------------------------------------------------------------------------
# Ports: driver and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against core_clk
# ----------------------------------------------------------------------------

# The tester's budget in shift: 4000 ps of the 10000 ps cycle each way, as
# at the top.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
set core_outside [at_mean_arrival core_clk]
set shift_budget 4000

set lane_inputs [all_inputs -no_clocks]
set_input_delay  {*}$core_outside -max $shift_budget $lane_inputs
set_input_delay  {*}$core_outside -min 0             $lane_inputs
set_output_delay {*}$core_outside -max $shift_budget [all_outputs]
set_output_delay {*}$core_outside -min 0             [all_outputs]
