name,figure,value
dle_lane-a0,bench_cycles,43008
dle_lane-a0,bench_msgs_per_cycle,0.3676
dle_lane-a0,cell_area_um2,6723.32
dle_lane-a0,core_area_um2,16827.9
dle_lane-a0,die_area_um2,17400.8
dle_lane-a0,excepted_endpoints,0
dle_lane-a0,exceptions,4
dle_lane-a0,hold_slack_ns,0.0057
dle_lane-a0,period_ns,1
dle_lane-a0,power_mw,36.1727
dle_lane-a0,setup_slack_ns,0.005412
dle_lane-a0,synth_cells,32348
dle_lane-a0,timed_endpoints,32020
dle_lane-a0,wire_length_um,307859
dle_lane-b0,b0_cells_changed,1050
dle_lane-b0,bench_cycles,43008
dle_lane-b0,bench_msgs_per_cycle,0.3676
dle_lane-b0,cell_area_um2,6731.13
dle_lane-b0,core_area_um2,16827.9
dle_lane-b0,die_area_um2,17400.8
dle_lane-b0,excepted_endpoints,0
dle_lane-b0,exceptions,4
dle_lane-b0,hold_slack_ns,0.005086
dle_lane-b0,period_ns,1
dle_lane-b0,power_mw,36.1969
dle_lane-b0,setup_slack_ns,0.004292
dle_lane-b0,synth_cells,32348
dle_lane-b0,timed_endpoints,32020
dle_lane-b0,wire_length_um,307830
dle_top-a0,bench_cycles,43008
dle_top-a0,bench_msgs_per_cycle,0.3676
dle_top-a0,cell_area_um2,6446.05
dle_top-a0,core_area_um2,153666
dle_top-a0,die_area_um2,155364
dle_top-a0,excepted_endpoints,396
dle_top-a0,exceptions,16
dle_top-a0,hold_slack_ns,0.005273
dle_top-a0,max_delays_ns,1
dle_top-a0,period_ns,1
dle_top-a0,power_mw,185.348
dle_top-a0,setup_slack_ns,0.015507
dle_top-a0,synth_cells,24861
dle_top-a0,timed_endpoints,36110
dle_top-a0,wire_length_um,502254
dle_top-b0,b0_cells_changed,679
dle_top-b0,bench_cycles,43008
dle_top-b0,bench_msgs_per_cycle,0.3676
dle_top-b0,cell_area_um2,6454.45
dle_top-b0,core_area_um2,153666
dle_top-b0,die_area_um2,155364
dle_top-b0,excepted_endpoints,396
dle_top-b0,exceptions,16
dle_top-b0,hold_slack_ns,0.004704
dle_top-b0,max_delays_ns,1
dle_top-b0,period_ns,1
dle_top-b0,power_mw,185.46
dle_top-b0,setup_slack_ns,0.017901
dle_top-b0,synth_cells,24861
dle_top-b0,timed_endpoints,36110
dle_top-b0,wire_length_um,502324
