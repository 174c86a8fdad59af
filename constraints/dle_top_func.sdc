# ============================================================================
# dle_top_func.sdc : dle_top constraints in functional mode
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk  -period 8000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  5  [get_clocks {core_clk apb_clk}]
set_max_transition 60 -clock_path [get_clocks {core_clk apb_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronisers are in use
set_case_analysis 0 [get_ports test_mode]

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

# The clocks are asynchronous. Every crossing is a two-stage synchroniser or
# data held under a synchronised handshake, so its only need is a bound on
# skew between bits: one core_clk period, clock latency aside. Hold between
# the domains means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
# Hold between asynchronous domains
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold between asynchronous domains
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# core_rst_n and apb_rst_n reach only the reset synchronisers' asynchronous
# pins in this mode. Their release is bounded to one core_clk period; a hold
# check on an asynchronous assertion means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# Asynchronous assertion of the resets
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# Stream input, against core_clk; the parser abuts
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set_input_delay  {*}$core_outside -max 400 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# Time bus, against core_clk
set_input_delay  {*}$core_outside -max 450 [get_ports time_us*]
set_input_delay  {*}$core_outside -min 0   [get_ports time_us*]

# Events, against core_clk; the exporter is across the die
set_output_delay {*}$core_outside -max 550 [get_ports {m_axis_tdata* m_axis_tvalid}]
set_output_delay {*}$core_outside -min 0   [get_ports {m_axis_tdata* m_axis_tvalid}]
set_input_delay  {*}$core_outside -max 550 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]

# APB, against apb_clk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 3600 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 3600 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan ports carry no function in this mode. They get the stream's budget
# against the clock of their chain: chains 0 to 19 are core_clk, chain 20
# is apb_clk.
set core_scan_inputs  [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 400 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 400 [get_ports {scan_in[20]}]
set_input_delay  {*}$apb_outside  -min 0   [get_ports {scan_in[20]}]
set_output_delay {*}$apb_outside  -max 400 [get_ports {scan_out[20]}]
set_output_delay {*}$apb_outside  -min 0   [get_ports {scan_out[20]}]
