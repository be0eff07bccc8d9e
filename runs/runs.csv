run,commit,entries,stage,wns_ps,tns_ps,hold_ps,overflow,drc,synth_cells,area_um2,util_pct
trial-96,b406fb6,96,placement,-1303.4,-760163.6,0.8,,,105110,31992,56.0
commit-lag,175c760,64,placement,-32.4,-3368.8,0.9,,,92449,30780,56.0
commit-lag,175c760,64,clock tree,-169.2,-75053.7,1.2,,,92449,30780,56.0
first-placement,5807d96,64,placement,-91.0,-21937.5,0.9,,,92449,30780,56.0
first-placement,5807d96,64,clock tree,-191.7,-155155.9,1.8,52409,,92449,30780,56.0
commit-lag,175c760,64,global route,-1218.7,-6075388.4,-186.6,145509,,92449,30780,56.0
commit-lag,175c760,64,detailed route,-1130.3,-5604233.7,-34.2,,1104501,92449,30780,56.0
clock-repair,c1f6c79,64,placement,-2.3,-5.4,1.4,,,93041,30852,56.0
clock-repair,c1f6c79,64,clock tree,-43.4,-6071.2,2.0,,,93041,30852,56.0
clock-repair,c1f6c79,64,global route,-858.5,-2842449.3,-543.0,35067,,93041,30852,56.0
placement-columns,1eafda4,64,placement,-2.3,-5.4,1.4,,,93041,30852,56.0
placement-columns (column trial),1eafda4,64,placement,-430.2,-250982.9,1.2,,,93041,30852,56.0
