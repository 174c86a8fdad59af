# ============================================================================
# dle_lane_func.sdc : dle_lane constraints in functional mode
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  5  [get_clocks core_clk]
set_max_transition 60 -clock_path [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode is off
set_case_analysis 0 [get_ports test_mode]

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

# Every lane port is registered at its pin, so the lane keeps 350 ps of the
# 1000 ps cycle each way and the top gets 650 ps for the spine. Inside the
# lane, 350 ps holds 30 ps of uncertainty, about 60 ps of register setup or
# clock-to-output, up to 150 ps of pin buffer and wire at SS with 5% derate,
# and about 110 ps of clock skew between the top's tree and the lane's.
# The minimum is 0 ps, since the top's driving register may stand next to
# the pin.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
set core_outside [at_mean_arrival core_clk]
set lane_budget  650

set lane_inputs [all_inputs -no_clocks]
set_input_delay  {*}$core_outside -max $lane_budget $lane_inputs
set_input_delay  {*}$core_outside -min 0            $lane_inputs
set_output_delay {*}$core_outside -max $lane_budget [all_outputs]
set_output_delay {*}$core_outside -min 0            [all_outputs]
