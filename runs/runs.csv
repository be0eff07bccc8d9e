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
pin-channels (rows in channels),a27752c,64,placement,-2.3,-5.4,1.4,22017,,93041,30852,56.0
pin-channels,b493fee,64,placement,-36.8,-132.4,1.2,4875,,93041,30852,56.0
pin-channels (one row in two),b493fee,64,placement,-6.7,-6.7,1.1,26408,,93041,30852,56.0
pin-channels (end-port regions),b493fee,64,placement,-54.1,-1423.4,0.9,63160,,93041,30852,56.0
pin-channels (strap pitch 12 um),b493fee,64,placement,-132.2,-865.7,1.3,1948,,93041,30852,56.0
pin-channels,56e9cd1,64,clock tree,-38.7,-1748.7,1.8,16698,,93041,30852,56.0
pin-channels,56e9cd1,64,global route,-731.6,-2497513.1,-321.2,21392,,93041,30852,56.0
pin-channels,56e9cd1,64,detailed route,-694.3,-2315987.0,-138.2,,1209463,93041,30852,56.0
fifty-two-entries (SRAM clocks joined above a leaf),cf9bc71,52,clock tree,-142.2,-28114.7,1.7,,,87539,30594,56.0
fifty-two-entries,cf9bc71,52,placement,-6.2,-6.2,0.8,,,87539,30594,56.0
fifty-two-entries,cf9bc71,52,clock tree,-10.5,-207.8,-2.0,,,87539,30594,56.0
fifty-two-entries,cf9bc71,52,global route,-754.8,-2807956.2,-160.7,26714,,87539,30594,56.0
fifty-two-entries,cf9bc71,52,detailed route,-765.1,-2699480.6,-67.5,,1241183,87539,30594,56.0
fifty-two-entries (strap pitch 12 um),cf9bc71,52,clock tree,-2.1,-2.1,0.9,12442,,87539,30594,56.0
fifty-two-entries,06d137e,52,placement,-46.0,-166.1,1.1,,,87236,30575,56.0
fifty-two-entries,06d137e,52,clock tree,-22.3,-340.9,-0.7,,,87236,30575,56.0
fifty-two-entries,06d137e,52,global route,-653.3,-1615916.7,-468.0,14654,,87236,30575,56.0
fifty-two-entries,06d137e,52,detailed route,-625.3,-1689269.9,-178.9,,946395,87236,30575,56.0
kit-update-cost (patched extraction rules),06d137e,52,routed timing,-423.6,-791541.9,-169.4,,946395,87236,30575,56.0
half-utilization (placed design routed once),2312a05,52,placement,-33.5,-89.9,0.9,4340,,87964,30632,56.0
half-utilization (placed design routed once),06d137e,52,placement,-82.6,-176.2,1.2,0,,87236,30575,50.0
half-utilization (placed design routed once),06d137e,52,placement,-27.2,-94.6,0.9,113,,87236,30575,45.0
half-utilization,2312a05,52,placement,-40.7,-166.5,1.7,,,87964,30632,50.0
half-utilization,2312a05,52,clock tree,-10.9,-104.8,0.7,,,87964,30632,50.0
half-utilization (first route behind the tree only),2312a05,52,global route,,,,168,,87964,30632,50.0
half-utilization,c8807e6,52,placement,6.9,0.0,1.5,,,87406,30638,50.0
half-utilization,c8807e6,52,clock tree,1.5,0.0,0.7,,,87406,30638,50.0
half-utilization,c8807e6,52,global route,-881.7,-1876969.2,-97.2,120,,87406,30638,50.0
half-utilization,c8807e6,52,detailed route,-928.4,-1857519.6,-75.7,,761330,87406,30638,50.0
half-utilization,acc6b14,52,placement,39.0,0.0,1.0,,,87406,30638,56.0
half-utilization,acc6b14,52,clock tree,16.7,0.0,1.1,,,87406,30638,56.0
half-utilization,acc6b14,52,global route,-954.8,-3160148.2,-76.2,22280,,87406,30638,56.0
half-utilization,acc6b14,52,detailed route,-937.0,-2848294.3,-52.8,,1446991,87406,30638,56.0
half-utilization (estimates from extraction rules),acc6b14,52,placement,11.8,0.0,0.7,,,87406,30638,56.0
half-utilization (estimates from extraction rules),acc6b14,52,global route,-777.6,-2102568.6,-108.0,15274,,87406,30638,56.0
half-utilization (estimates from extraction rules),acc6b14,52,detailed route,-777.6,-2101207.5,-109.3,,1523421,87406,30638,56.0
centre-column (placement routed at once),acc6b14,52,detailed route,,,,12006,579080,87406,30638,56.0
centre-column (clock stage routed at once without the grid's stacks),acc6b14,52,detailed route,,,,247,587449,87406,30638,56.0
centre-column (output boxes 4 um; placement routed at once),acc6b14,52,detailed route,,,,7018,561945,87406,30638,56.0
centre-column (port fences on payload entries; placement routed at once),acc6b14,52,detailed route,,,,101679,1018329,87406,30638,56.0
centre-column (clusters at the ends; 6 um channels; placement routed at once),acc6b14,52,detailed route,,,,867,63528,87406,30638,56.0
centre-column (clusters at the ends; 4 um channels; placement routed at once; stopped),acc6b14,52,detailed route,,,,102,9243,87406,30638,56.0
centre-column (clusters at the ends; 4 um channels; density 0.55; placement routed at once; stopped),acc6b14,52,detailed route,,,,111,16527,87406,30638,56.0
centre-column,16a60f3,52,placement,18.6,0.0,1.0,,,87406,30638,56.0
centre-column,16a60f3,52,clock tree,0.6,0.0,6.3,,,87406,30638,56.0
centre-column,16a60f3,52,global route,-551.4,-955464.8,-10.0,207,,87406,30638,56.0
centre-column,16a60f3,52,detailed route,-562.3,-1036836.6,-0.9,,93794,87406,30638,56.0
centre-column,f04255c,52,placement,20.8,0.0,1.0,,,87406,30638,56.0
centre-column,f04255c,52,clock tree,0.2,0.0,3.6,,,87406,30638,56.0
centre-column,f04255c,52,global route,-472.6,-779292.7,-152.3,225,,87406,30638,56.0
centre-column,f04255c,52,detailed route,-499.3,-895568.0,-55.1,,131324,87406,30638,56.0
centre-column,44ea8d8,52,detailed route,-499.3,-895490.1,-55.1,,131324,87406,30638,56.0
centre-column,ecb8ff5,52,global route,-381.4,-711882.3,-171.5,,,87406,30638,56.0
centre-column,ecb8ff5,52,detailed route,-409.9,-866008.2,-78.4,,157643,87406,30638,56.0
grid-drop,21cfaf1,52,placement,22.8,0.0,0.8,,,87406,30638,56.0
grid-drop,21cfaf1,52,clock tree,2.8,0.0,6.3,,,87406,30638,56.0
grid-drop,21cfaf1,52,global route,-394.1,-740078.0,-12.3,,,87406,30638,56.0
grid-drop,21cfaf1,52,detailed route,-483.3,-953099.9,-9.8,,292388,87406,30638,56.0
grid-drop,16ff8ce,52,placement,22.8,0.0,0.8,,,87406,30638,56.0
grid-drop,16ff8ce,52,clock tree,2.8,0.0,6.3,,,87406,30638,56.0
grid-drop,16ff8ce,52,global route,-394.1,-740078.0,-12.3,,,87406,30638,56.0
grid-drop,16ff8ce,52,detailed route,-483.3,-953099.9,-9.8,,128312,87406,30638,56.0
unit-regions-A,c9f3d09,52,placement,-141.2,-44813.9,1.1,,,87406,30638,56.0
unit-regions-A,c9f3d09,52,clock tree,-203.3,-73628.9,2.0,,,87406,30638,56.0
unit-regions-A,c9f3d09,52,global route,-738.2,-1018851.9,-22.6,,,87406,30638,56.0
unit-regions-B,c9f3d09,52,placement,-80.0,-2750.9,2.2,,,87406,30638,56.0
unit-regions-B,c9f3d09,52,clock tree,-138.3,-9173.1,3.0,,,87406,30638,56.0
unit-regions-E,c9f3d09,52,placement,-5.6,-5.6,0.8,,,87406,30638,56.0
unit-regions-E,c9f3d09,52,clock tree,-34.9,-2105.4,3.1,65178,,87406,30638,56.0
strap-pitch,9c1aa03,52,placement,23.3,0.0,0.9,,,88896,30852,56.4
strap-pitch,9c1aa03,52,clock tree,0.5,0.0,4.6,,,88896,30852,56.4
strap-pitch,9c1aa03,52,global route,-334.9,-490094.6,1.5,226,,88896,30852,56.4
strap-pitch,9c1aa03,52,detailed route,-367.1,-456850.4,-14.5,,73203,88896,30852,56.4
sram-row-straps,5ceaf6d,52,placement,23.3,0.0,0.9,,,88896,30852,56.4
sram-row-straps,5ceaf6d,52,clock tree,0.5,0.0,4.6,,,88896,30852,56.4
sram-row-straps,5ceaf6d,52,global route,-334.9,-490094.6,1.5,226,,88896,30852,56.4
sram-row-straps,5ceaf6d,52,detailed route,-367.1,-463750.7,-14.5,,73203,88896,30852,56.4
tracker-slab,b83a7da,52,placement,35.2,0.0,0.8,,,88896,30852,56.4
tracker-slab,b83a7da,52,clock tree,0.4,0.0,2.4,,,88896,30852,56.4
tracker-slab,b83a7da,52,global route,-367.5,-572412.8,-48.2,43,,88896,30852,56.4
tracker-slab-north,b83a7da,52,placement,44.1,0.0,1.1,,,88896,30852,56.4
tracker-slab-north,b83a7da,52,clock tree,1.6,0.0,4.7,,,88896,30852,56.4
tracker-slab-north,b83a7da,52,global route,-332.9,-400182.6,-56.1,114,,88896,30852,56.4
tracker-slab-north-hold2,b83a7da,52,global route,-321.1,-386982.3,-3.7,114,,88896,30852,56.4
tracker-slab-north-hold2,b83a7da,52,detailed route round 7 (stopped),,,,,154865,88896,30852,56.4
tracker-rate,115eb99,52,placement,5.5,0.0,0.8,,,96391,31181,57.6
tracker-rate,115eb99,52,clock tree,-64.7,-25755.8,2.9,,,96391,31181,57.6
tracker-rate,115eb99,52,global route,-336.5,-597617.8,-51.6,1619,,96391,31181,57.6
tracker-rate,115eb99,52,detailed route,-351.9,-547134.7,-34.6,,114291,96391,31181,57.6
tracker-order,f376e4f,52,placement,-64.2,-1587.5,0.8,,,96119,31167,57.6
tracker-order,f376e4f,52,clock tree,-123.0,-40314.7,3.2,,,96119,31167,57.6
tracker-order,f376e4f,52,global route,-333.1,-697453.0,-15.9,2318,,96119,31167,57.6
tracker-order,f376e4f,52,detailed route,-361.4,-835881.6,-11.4,,143470,96119,31167,57.6
resume-take,3094c6c,52,placement,-2.9,-12.0,0.8,,,96965,31239,57.7
resume-take,3094c6c,52,clock tree,-74.3,-24472.2,3.6,,,96965,31239,57.7
resume-take,3094c6c,52,global route,-270.7,-311723.8,1.1,213,,96965,31239,57.7
resume-take,3ff4744,52,placement,0.2,0.0,1.2,,,97955,31304,57.8
resume-take,3ff4744,52,clock tree,-60.4,-29644.2,6.4,,,97955,31304,57.8
resume-take,3ff4744,52,global route,-350.3,-841069.1,-41.1,785,,97955,31304,57.8
resume-take,4366c4d,52,placement,4.1,0.0,1.8,,,97819,31302,57.8
resume-take,4366c4d,52,clock tree,-58.8,-15065.3,5.9,,,97819,31302,57.8
resume-take,4366c4d,52,global route,-458.4,-1207707.4,-34.0,1569,,97819,31302,57.8
resume-take,4366c4d,52,detailed route,-494.7,-1515084.3,-25.6,,116758,97819,31302,57.8
given-entry,de1d4c2,36,placement,13.0,0.0,0.9,,,87442,30279,56.0
given-entry,de1d4c2,36,clock tree,-36.9,-4549.9,2.2,,,87442,30279,56.0
given-entry,de1d4c2,36,global route,-207.0,-317248.0,-24.4,374,,87442,30279,56.0
given-entry,de1d4c2,36,detailed route,-264.7,-484545.3,-6.0,,40289,87442,30279,56.0
ready-box-hold30,de1d4c2,36,global route,-317.7,-302362.8,-138.8,,,87442,30279,56.0
ready-box,de1d4c2,36,placement,7.4,0.0,0.9,,,87442,30279,56.0
ready-box,de1d4c2,36,global route,-519.5,-327275.0,-116.6,14986,,87442,30279,56.0
ready-move,de1d4c2,36,placement,12.6,0.0,1.2,,,87442,30279,56.0
ready-move,de1d4c2,36,global route,-276.0,-316589.5,-240.5,279,,87442,30279,56.0
ready-size-global-route,de1d4c2,36,global route,-486.5,-397320.3,-233.6,374,,87442,30279,56.0
given-entry,56aa5d6,36,detailed route,-264.7,-484477.5,-6.0,,40240,87442,30279,56.0
eco-port-skew,2019622,36,eco detailed route,-261.0,-605222.5,9.8,,41246,87442,30279,56.0
clock-detours,6a3f044,36,placement,9.4,0.0,0.8,,,86853,30259,55.9
clock-detours,6a3f044,36,clock tree,-48.9,-6881.2,2.5,,,86853,30259,55.9
clock-detours,6a3f044,36,global route,-372.0,-429399.8,-139.6,37,,86853,30259,55.9
clock-detours,6a3f044,36,detailed route,-308.1,-449664.4,-37.4,,33565,86853,30259,55.9
clock-detours,6a3f044,36,eco detailed route,-243.8,-495046.0,3.5,,36943,86853,30259,55.9
