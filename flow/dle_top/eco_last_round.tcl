# ============================================================================
# eco_last_round.tcl : dle_top settings of the last timing ECO round
# ============================================================================
# Read after eco_margins.tcl by the round that makes the final database.

# The last round leaves the clock tree as it is and mends hold and setup
# only. Each of the four rounds before it may put a clock repeater in
# front of an SRAM's clock leaf after its hold cells are placed: in top run
# S's second ECO build (commit df0d650) every round added one on
# clknet_leaf_103_core_clk_gate_root_net, and the fourth left hold at
# -12.7 ps at FF on 50 endpoints at bank 3's SRAM data pins. A trial fifth
# round with clock repeaters off read +4.3 ps of hold at FF and +16.3 ps
# of setup at SS (runs/top_final.rst, section 26).
set clock_repeaters 0

# A late port register that no port delay buffer stands in front of steps
# up its clock gate. After top run S's third round (commit d7cfcc6) the
# flow's measure read bank 3's port register write_stage_increment[13]
# 54.3 ps after the core_clk registers' mean at SS, behind the ICGx1
# _39096_; on the fourth round of the build before, sign-off read that
# register 4.5 ps under the flow's measure, 48.5 ps against the 50 ps
# limit. ICGx2 there brings it 7.3 ps earlier.
set port_gate_step_up 1
