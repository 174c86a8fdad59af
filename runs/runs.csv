level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilisation,commit
dle_lane,1_synth N_CTX=1,,,,,,3695.2,25184,,ee30d52
dle_lane,1_synth,,,,,,4650.0,32354,,ee30d52
dle_lane,4_place run 1,-206.9,-534.0,,,,5600.5,36288,0.573,b3d2a9a
dle_lane,4_place run 2,-55.5,-273.3,,,,5600.8,36296,0.573,b3d2a9a
dle_lane,4_place run 3,40.4,0.0,,,,5606.3,36329,0.572,ee30d52
dle_top,1_synth,,,,,,3740.0,24518,,3d5d6fb
dle_top,2_floorplan,,,,,,4272.5,24520,0.091,3d5d6fb
