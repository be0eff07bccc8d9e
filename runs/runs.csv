run,commit,entries,stage,wns_ps,tns_ps,hold_ps,overflow,drc,synth_cells,area_um2,util_pct
first-placement,5807d96,64,placement,-91.0,-21937.5,0.9,,,92449,30780,56.0
first-placement,5807d96,64,clock tree,-191.7,-155155.9,1.8,52409,,92449,30780,56.0
