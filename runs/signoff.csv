name,figure,value
smp,bench_idle_from_ns,885.78
smp,bench_idle_to_ns,13529.8
smp,bench_lanes,4
smp,bench_record_cycles,4992
smp,bench_records_from_ns,208.791
smp,bench_records_to_ns,13511.5
smp,cell_area_um2,9558.63
smp,core_area_um2,36563
smp,die_area_um2,38737.6
smp,excepted_endpoints,4
smp,exceptions,5
smp,hold_slack_ns,0.008942
smp,max_delays_ns,0.5
smp,period_ns,0.6666
smp,power_mw,202.782
smp,record_cycles_over_bound,-22
smp,setup_slack_ns,0.03868
smp,synth_cells,55662
smp,timed_endpoints,52405
smp,wire_length_um,534747
