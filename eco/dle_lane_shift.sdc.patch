Revision B0 of dle_lane_shift.sdc (requirements, revision B0): hold uncertainty
10 ps, data-net transition limit 70 ps; clock nets stay at 60 ps.
mk/b0.mk applies this to a copy in the B0 build folder; A0 keeps the original.

--- a/constraints/dle_lane_shift.sdc
+++ b/constraints/dle_lane_shift.sdc
@@ -10,7 +10,8 @@
 
 create_clock -name core_clk -period 10000 [get_ports core_clk]
 set_clock_uncertainty -setup 30 [get_clocks core_clk]
-set_clock_uncertainty -hold  5  [get_clocks core_clk]
+# B0 (requirements, revision B0): 10 ps of hold uncertainty, up from A0's 5 ps
+set_clock_uncertainty -hold  10 [get_clocks core_clk]
 set_max_transition 60 -clock_path [get_clocks core_clk]
 
 # ----------------------------------------------------------------------------
@@ -37,7 +38,8 @@
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
 set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
 
-set_max_transition 100 [current_design]
+# B0: 70 ps on data nets, down from A0's 100 ps; clock nets keep the 60 ps above
+set_max_transition 70 [current_design]
 
 # ----------------------------------------------------------------------------
 # Ports: driver and load
