name,figure,value
smp,bench_idle_from_ns,885.78
smp,bench_idle_to_ns,13529.8
smp,bench_lanes,4
smp,bench_record_cycles,4992
smp,bench_records_from_ns,208.791
smp,bench_records_to_ns,13511.5
smp,cell_area_um2,9674.97
smp,core_area_um2,36563
smp,die_area_um2,38737.6
smp,excepted_endpoints,4
smp,exceptions,5
smp,hold_slack_ns,0.008381
smp,max_delays_ns,0.5
smp,period_ns,0.6666
smp,power_mw,202.872
smp,record_cycles_over_bound,-22
smp,setup_slack_ns,0.030232
smp,synth_cells,55643
smp,timed_endpoints,52423
smp,wire_length_um,535897
smp_1g6,bench_idle_from_ns,832.58
smp_1g6,bench_idle_to_ns,12687.6
smp_1g6,bench_lanes,4
smp_1g6,bench_record_cycles,4992
smp_1g6,bench_records_from_ns,196.251
smp_1g6,bench_records_to_ns,12700
smp_1g6,cell_area_um2,9740.43
smp_1g6,core_area_um2,36563
smp_1g6,die_area_um2,38737.6
smp_1g6,excepted_endpoints,4
smp_1g6,exceptions,5
smp_1g6,hold_slack_ns,0.002842
smp_1g6,max_delays_ns,0.5
smp_1g6,period_ns,0.625
smp_1g6,power_mw,215.941
smp_1g6,record_cycles_over_bound,-22
smp_1g6,setup_slack_ns,0.016706
smp_1g6,synth_cells,56574
smp_1g6,timed_endpoints,52423
smp_1g6,wire_length_um,534184
smp_eco1,bench_idle_from_ns,885.78
smp_eco1,bench_idle_to_ns,13529.8
smp_eco1,bench_lanes,4
smp_eco1,bench_record_cycles,4992
smp_eco1,bench_records_from_ns,208.791
smp_eco1,bench_records_to_ns,13511.5
smp_eco1,cell_area_um2,9696.71
smp_eco1,core_area_um2,36563
smp_eco1,die_area_um2,38737.6
smp_eco1,excepted_endpoints,4
smp_eco1,exceptions,5
smp_eco1,hold_slack_ns,0.006604
smp_eco1,max_delays_ns,0.5
smp_eco1,period_ns,0.6666
smp_eco1,power_mw,202.787
smp_eco1,record_cycles_over_bound,-22
smp_eco1,setup_slack_ns,0.026393
smp_eco1,synth_cells,55653
smp_eco1,timed_endpoints,52420
smp_eco1,wire_length_um,539315
smp_lanes2,bench_idle_from_ns,890.442
smp_lanes2,bench_idle_to_ns,21043.1
smp_lanes2,bench_lanes,2
smp_lanes2,bench_record_cycles,7808
smp_lanes2,bench_records_from_ns,213.453
smp_lanes2,bench_records_to_ns,21018
smp_lanes2,cell_area_um2,7304.27
smp_lanes2,core_area_um2,30708.6
smp_lanes2,die_area_um2,33243.9
smp_lanes2,excepted_endpoints,4
smp_lanes2,exceptions,5
smp_lanes2,hold_slack_ns,0.007382
smp_lanes2,lanes_built,2
smp_lanes2,max_delays_ns,0.5
smp_lanes2,period_ns,0.6666
smp_lanes2,power_mw,165.8
smp_lanes2,record_cycles_over_bound,-22
smp_lanes2,setup_slack_ns,0.034013
smp_lanes2,synth_cells,41212
smp_lanes2,timed_endpoints,42156
smp_lanes2,wire_length_um,473474
