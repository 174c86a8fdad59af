level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilisation,commit
dle_lane,1_synth N_CTX=1,,,,,,3695.2,25184,,ee30d52
dle_lane,1_synth,,,,,,4650.0,32354,,ee30d52
dle_lane,4_place run 1,-206.9,-534.0,,,,5600.5,36288,0.573,b3d2a9a
dle_lane,4_place run 2,-55.5,-273.3,,,,5600.8,36296,0.573,b3d2a9a
dle_lane,4_place run 3,40.4,0.0,,,,5606.3,36329,0.572,ee30d52
dle_top,1_synth,,,,,,3740.0,24518,,3d5d6fb
dle_top,2_floorplan,,,,,,4272.5,24520,0.091,3d5d6fb
dle_top,1_synth kept registers,,,,,,3763.8,24734,,25c93ff
dle_top,4_place run 1,-49.4,-64.0,,,,5186.8,33794,0.110,25c93ff
dle_top,4_place run 2,-535.8,-2192.3,,,,5085.5,32847,0.108,25c93ff
dle_top,4_place run 3,-26.0,-86.8,,,,5082.7,32798,0.108,25c93ff
dle_top,4_place run 4,4.1,0.0,,,,5067.7,32693,0.108,25c93ff
dle_lane,5_cts run 3,0.0,0.0,0.5,,,6181.1,40520,0.631,de17aef
dle_lane,6_grt run 1,-34.5,-299.2,-10.1,0,,6181.1,40520,0.631,de17aef
dle_lane,6_grt run 2,-5.4,-11.5,-1.4,0,,6227.7,40976,0.636,de17aef
dle_lane,7_route stopped after pass 2,,,,,1922,6227.7,40976,0.636,de17aef
dle_lane,7_route run A,-7.3,-16.3,-3.0,0,0,6355.5,41381,0.649,5094e7c
dle_lane,final run B,6.5,0.0,7.5,0,0,6604.3,43820,0.674,5094e7c
dle_lane,5_cts run D,0.8,0.0,-2.3,,,6324.5,41074,0.645,9b2886f
dle_lane,6_grt run D,6.2,0.0,9.5,0,,6674.3,44512,0.681,9b2886f
dle_lane,7_route run D,7.9,0.0,7.5,,1,6674.3,44512,0.681,9b2886f
dle_lane,final run D,2.2,0.0,7.5,,,6674.3,44512,0.681,9b2886f
dle_lane,6_grt run E,10.2,0.0,8.8,0,,6683.0,44590,0.682,7928942
dle_lane,7_route run E,10.2,0.0,8.8,,0,6683.0,44590,0.682,7928942
dle_lane,final run E,10.2,0.0,8.8,,,6683.0,44590,0.682,7928942
dle_top,4_place run E,58.2,0.0,,,,5217.5,33380,0.111,7928942
dle_top,5_cts run E,-60.5,-77.1,-7.1,,,5968.5,39176,0.127,7928942
dle_top,6_grt run E,13.1,0.0,11.9,0,,6431.5,43815,0.137,7928942
dle_top,7_route run E,21.3,0.0,-1.9,,0,6431.5,43815,0.137,7928942
dle_top,7_eco run E,18.3,0.0,-3.4,,0,6518.5,45191,0.139,a38af1c
dle_top,7_eco2 run E,18.3,0.0,-11.2,,0,6531.5,45344,0.139,a38af1c
dle_top,final run E,26.8,0.0,-11.2,,,6531.5,45344,0.139,a38af1c
dle_top,5_cts trial gate copies on run E placement,-1.3,-2.3,3.3,,,6026.2,39002,0.128,01e2cd3
dle_top,5_cts trial gate copies and gate clusters 8/50 um,-10.0,-60.3,-38.2,,,6005.4,38827,0.128,01e2cd3
dle_lane,5_cts run F,-5.6,-14.8,-2.6,,,6417.8,41271,0.655,01e2cd3
dle_lane,6_grt run F,-3.1,-11.3,4.9,0,,6721.8,44246,0.686,01e2cd3
dle_lane,7_route run F,-4.6,-13.3,1.3,,0,6721.8,44246,0.686,01e2cd3
dle_lane,7_eco run F,-7.0,-22.9,-0.6,,1,6725.5,44264,0.686,01e2cd3
dle_lane,7_eco2 run F,7.6,0.0,-6.7,,0,6735.2,44399,0.687,01e2cd3
dle_lane,7_eco run G incremental,-11.1,-42.2,-2.7,,0,6725.5,44264,0.686,3573fbd
dle_lane,7_eco2 run G incremental,5.5,0.0,-1.2,,0,6727.1,44271,0.686,3573fbd
dle_lane,7_eco3 run G incremental,5.5,0.0,2.3,,0,6728.1,44277,0.687,3573fbd
dle_top,5_cts on lane run F,-64.7,-1342.1,-5.5,,,6069.2,39292,0.129,a62e169
dle_top,6_grt on lane run F,-10.6,-36.2,-134.1,0,,6410.0,42691,0.136,a62e169
dle_top,5_cts run H designed tree,-4.6,-7.2,4.1,,,5990.6,38577,0.127,7dc8d3b
dle_top,6_grt run H,14.6,0.0,12.5,0,,6339.0,42044,0.135,7dc8d3b
dle_top,7_route run H,28.4,0.0,6.7,,0,6339.0,42044,0.135,7dc8d3b
dle_top,7_eco run H incremental,26.2,0.0,-0.8,,0,6355.7,42260,0.135,7dc8d3b
dle_top,7_eco2 run H incremental,29.8,0.0,3.8,,0,6357.2,42272,0.135,7dc8d3b
dle_top,7_eco3 run H incremental,29.8,0.0,5.6,,0,6357.4,42275,0.135,7dc8d3b
dle_lane,6_grt trial with repair to 55 ps (uncommitted patch),-27.1,-100.4,-6.2,0,,6923.8,46311,0.707,5c96ea0
dle_lane,7_eco run H incremental,-8.3,-27.2,-2.8,,0,6723.3,44255,0.686,3f92228
dle_lane,7_eco2 run H incremental,5.4,0.0,5.7,,0,6723.3,44256,0.686,3f92228
dle_lane,7_eco3 run H incremental,5.4,0.0,5.7,,0,6723.3,44256,0.686,3f92228
dle_top,5_cts run M on lane run H's views,-58.1,-691.0,-26.8,,,5953.3,38192,0.127,3f92228
dle_top,6_grt run M,-16.6,-42.3,-14.3,0,,6376.7,42388,0.136,3f92228
dle_top,7_route run M,24.9,0.0,-10.7,,0,6376.7,42388,0.136,3f92228
dle_top,7_eco run M first build,25.0,0.0,3.7,,0,6388.0,42548,0.136,3f92228
dle_top,7_eco3 run M first build,25.0,0.0,-20.5,,0,,42556,0.136,3f92228
dle_top,7_eco3 run M second build,25.0,0.0,5.3,,0,6388.9,42557,0.136,079f0d7 without the port trim (not committed alone)
dle_top,7_eco run M third build,25.0,0.0,3.7,,0,,42545,0.136,079f0d7
dle_top,7_eco2 run M third build,26.3,0.0,5.3,,0,,42555,0.136,079f0d7
dle_top,7_eco3 run M third build,26.3,0.0,5.3,,0,6389.0,42555,0.136,079f0d7
dle_top,7_eco run P (second run),26.3,0.0,3.5,,0,6388.9,42549,0.136,7f14b6a
dle_top,7_eco2 run P (second run),26.3,0.0,6.2,,0,6393.8,42613,0.136,7f14b6a
dle_top,7_eco3 run P (second run),26.3,0.0,6.2,,0,6394.2,42614,0.136,7f14b6a
dle_top,8_b0 on run P (second run),25.4,0.0,4.4,,0,6400.2,42696,0.136,7f14b6a
dle_top,8_b0r2 on run P (second run),25.4,0.0,5.0,,0,6400.5,42700,0.136,7f14b6a
dle_lane,8_b0 on lane run H (second run),15.0,0.0,5.1,,0,6727.4,44303,0.687,7f14b6a
dle_lane,7_eco3 release run (fresh clone),5.4,0.0,5.7,,0,6723.3,44256,0.686,2fe6dd0
dle_top,7_eco3 release run (fresh clone),26.3,0.0,6.2,,0,6394.2,42614,0.136,2fe6dd0
dle_lane,8_b0 release run,15.0,0.0,5.1,,0,6727.4,44303,0.687,2fe6dd0
dle_top,8_b0 release run,26.2,0.0,5.1,,0,6400.3,42697,0.136,2fe6dd0
dle_top,8_b0r2 release run,26.2,0.0,5.0,,0,6400.3,42697,0.136,2fe6dd0
dle_lane,6_grt trial slew passes after legalisation (hold cells resized to BUFx2),-3.1,-10.5,-20.9,0,,6732.9,44396,0.687,2fe6dd0 with an uncommitted patch
dle_lane,8_b0 trial row push 3 um (attempt 11a),18.5,0.0,5.0,,0,6728.3,44309,0.687,2fe6dd0 with the row push patch
dle_lane,8_b0 trial row push 3 um exact places (attempt 11b),16.3,0.0,5.1,,0,6727.1,44298,0.686,2fe6dd0 with the row push patch
dle_lane,8_b0 trial row push 6 um (attempt 11c),19.9,0.0,5.1,,0,6728.8,44314,0.687,2fe6dd0 with the row push patch
dle_lane,8_b0r2 trial row push 6 um (attempt 11c),19.9,0.0,5.1,,0,6729.6,44321,0.687,2fe6dd0 with the row push patch
dle_lane,8_b0 trial row push 6 um both ways (attempt 11d),15.1,0.0,5.1,,0,6728.8,44314,0.687,2fe6dd0 with the row push patch
dle_lane,8_b0r2 trial row push 6 um both ways (attempt 11d),17.6,0.0,5.1,,0,6729.5,44320,0.687,2fe6dd0 with the row push patch
dle_lane,8_b0 trial row push 10 um both ways (attempt 11e),19.8,0.0,5.0,,0,6729.7,44323,0.687,2fe6dd0 with the row push patch
dle_lane,8_b0r2 trial row push 10 um both ways (attempt 11e),4.6,0.0,5.1,,0,6731.0,44337,0.687,2fe6dd0 with the row push patch
dle_lane,8_b0 trial row push in the flow (trial P),19.8,0.0,5.0,,0,6729.8,44323,0.687,9273a2e
dle_lane,8_b0r2 trial row push in the flow (trial P),4.6,0.0,5.1,,0,6731.1,44337,0.687,9273a2e
dle_lane,8_b0r2 trial second round mends over 68 ps (trial Pm),7.1,0.0,5.1,,0,6732.7,44350,0.687,9273a2e with a second-round margins file
dle_lane,8_b0r2 trial second round mends over 69 ps (trial Pn),3.8,0.0,5.1,,0,6732.0,44344,0.687,9273a2e with a second-round margins file
dle_lane,8_b0r2 trial second round over 69 ps and no push on nets over 62 ps (trial Pg),9.4,0.0,5.1,,0,6732.0,44344,0.687,9273a2e with a push guard in the ECO stage
dle_lane,8_b0 release run,19.8,0.0,5.0,,0,6729.8,44323,0.687,9273a2e
dle_lane,8_b0r2 release run,4.6,0.0,5.1,,0,6731.1,44337,0.687,9273a2e
dle_top,8_b0 release run,26.2,0.0,5.1,,0,6400.3,42697,0.136,50ce1f5
dle_top,8_b0r2 release run,26.2,0.0,5.0,,0,6400.3,42697,0.136,50ce1f5
dle_lane,final after 8_b0s trial swap by shortest nets (trial SA),4.5,0.0,4.7,,0,6731.1,44337,0.687,16d3308 without the slack prediction
dle_lane,final after 8_b0s trial swap with slack prediction (trial SB),4.5,0.0,5.1,,0,6731.1,44337,0.687,16d3308
dle_lane,final after 8_b0s release run,4.5,0.0,5.1,,0,6731.1,44337,0.687,e2c99be
dle_top,8_b0 release run,26.2,0.0,5.1,,0,6400.3,42697,0.136,e2c99be
dle_top,8_b0r2 release run,26.2,0.0,5.0,,0,6400.3,42697,0.136,e2c99be
dle_lane,final after 8_b0s trial swap over 15 ps of predicted hold (trial SC),4.5,0.0,5.1,,0,6731.1,44337,0.687,e2c99be with the stage's hold bound at 15 ps
dle_top,8_b0p trial pin delay at u_lane3/time_us[10] (trial T),26.2,0.0,5.0,,0,6400.4,42698,0.136,e2c99be with the pin delay stage of 051ba8f
dle_top,8_b0p release run,26.2,0.0,5.0,,0,6400.4,42698,0.136,051ba8f
dle_lane,7_eco3 one-call run (clean run section 11),5.4,0.0,5.7,,0,6723.3,44256,0.686,14d4bb9
dle_lane,final after 8_b0s one-call run (clean run section 11),4.5,0.0,5.1,,0,6731.1,44337,0.687,14d4bb9
dle_top,7_eco3 one-call run (clean run section 11),26.3,0.0,6.2,,0,6394.2,42614,0.136,14d4bb9
dle_top,6_grt top run Q,-16.8,-34.0,-13.0,0,,6400.4,42624,0.136,fb79ba6
dle_top,7_route top run Q,19.7,0.0,-4.5,,0,6400.4,42624,0.136,fb79ba6
dle_top,7_eco3 top run Q,16.7,0.0,-12.8,,0,6435.2,43080,0.137,fb79ba6
dle_top,7_route top run R,20.6,0.0,0.3,,0,6392.8,42549,0.136,c2c0016
dle_top,7_eco4 top run R,-7.3,-14.5,5.3,,0,6432.2,43071,0.137,c2c0016
dle_top,6_grt top run S,9.0,0.0,4.3,0,,,42793,,1a77c6c
dle_top,7_route top run S,21.9,0.0,-3.0,,0,6413.2,42793,0.136,5573295
dle_top,7_eco4 top run S,22.5,0.0,-10.5,,0,6431.0,42986,0.137,5573295
dle_top,7_eco4 top run S second ECO build,16.3,0.0,-12.7,,0,6440.2,43056,0.137,df0d650
dle_top,7_eco4 top run S third ECO build,15.5,0.0,-12.0,,0,6437.1,43002,0.137,11e2abf
dle_top,7_eco5 top run S third ECO build,15.5,0.0,5.3,,0,6446.1,43142,0.137,11e2abf
dle_top,8_b0w top run S third ECO build,17.9,0.0,4.7,,0,6454.4,43254,0.137,963e8ab
dle_top,7_route clean run of commit d484e20,21.9,0.0,-3.0,,0,6413.2,42793,0.136,d484e20
dle_top,7_eco clean run of commit d484e20,22.6,0.0,-10.1,,0,6430.6,42954,0.137,d484e20
dle_top,7_eco2 clean run of commit d484e20,7.8,0.0,-18.3,,0,6434.1,42975,0.137,d484e20
dle_top,7_eco3 clean run of commit d484e20,15.5,0.0,-11.4,,0,6436.1,42989,0.137,d484e20
dle_top,7_eco4 clean run of commit d484e20,15.5,0.0,-12.0,,0,6437.1,43002,0.137,d484e20
dle_top,7_eco5 clean run of commit d484e20,15.5,0.0,5.3,,0,6446.1,43142,0.137,d484e20
dle_top,8_b0 clean run of commit d484e20,17.9,0.0,5.0,,0,6453.9,43249,0.137,d484e20
dle_top,8_b0r2 clean run of commit d484e20,17.9,0.0,4.7,,0,6454.4,43253,0.137,d484e20
dle_top,8_b0p clean run of commit d484e20,17.9,0.0,4.7,,0,6454.4,43254,0.137,d484e20
dle_top,8_b0w clean run of commit d484e20,17.9,0.0,4.7,,0,6454.4,43254,0.137,d484e20
