run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice_synth_r1,synthesis,,,,,,7282.1,52568
slice_synth_r2,synthesis,,,,,,8175.4,59544
slice_place_r1,global placement,-1566.4,-3605.4,-13.7,,,8726.5,
slice_place_r2,global placement,-1295.9,-6903742.4,-9.8,,,9891.7,
slice_place_r3,detailed placement,0.1,0.0,-9.8,,,9329.9,60714
slice_synth_r3,synthesis,,,,,,7923.9,54884
slice_place_r4,detailed placement,-24.6,-1317.0,-14.0,,,8994.9,55835
top-place-5,rfe_top,detail place,-457,-705844,14,,,9712,59887,
