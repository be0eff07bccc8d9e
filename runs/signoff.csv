name,figure,value
urchin_dca,bench_cycles,6811
urchin_dca,bench_latency_cycles,6
urchin_dca,bench_throughput_gbps,345.95
urchin_dca,bench_window_end_ns,4818.5
urchin_dca,bench_window_start_ns,2598.5
urchin_dca,cell_area_um2,20908.2
urchin_dca,core_area_um2,54709.7
urchin_dca,die_area_um2,57255
urchin_dca,excepted_endpoints,8006
urchin_dca,exceptions,16
urchin_dca,hold_slack_ns,-0.01622
urchin_dca,max_delays_ns,0.74
urchin_dca,period_ns,0.74
urchin_dca,power_mw,230.281
urchin_dca,setup_slack_ns,-0.486804
urchin_dca,synth_cells,87382
urchin_dca,timed_endpoints,133729
urchin_dca,wire_length_um,2.62351e+06
