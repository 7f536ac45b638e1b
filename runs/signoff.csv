name,figure,value
cmp_part,bench_compared_bits_per_cycle,512
cmp_part,bench_counter_updates_per_cycle,512
cmp_part,bench_fail_flag_cycles,6
cmp_part,cell_area_um2,3400.99
cmp_part,core_area_um2,30831.8
cmp_part,die_area_um2,32381.5
cmp_part,excepted_endpoints,0
cmp_part,exceptions,1
cmp_part,hold_slack_ns,0.003111
cmp_part,period_ns,1
cmp_part,power_mw,92.1677
cmp_part,setup_slack_ns,0.078245
cmp_part,synth_cells,18058
cmp_part,timed_endpoints,24576
cmp_part,wire_length_um,308511
cmp_part_eco,bench_compared_bits_per_cycle,512
cmp_part_eco,bench_counter_updates_per_cycle,512
cmp_part_eco,bench_fail_flag_cycles,6
cmp_part_eco,cell_area_um2,3332.16
cmp_part_eco,core_area_um2,30831.8
cmp_part_eco,die_area_um2,32381.5
cmp_part_eco,excepted_endpoints,0
cmp_part_eco,exceptions,1
cmp_part_eco,hold_slack_ns,0.003068
cmp_part_eco,period_ns,1
cmp_part_eco,power_mw,91.794
cmp_part_eco,setup_slack_ns,0.036509
cmp_part_eco,synth_cells,17452
cmp_part_eco,timed_endpoints,24576
cmp_part_eco,wire_length_um,289914
cmp_part_g900,bench_compared_bits_per_cycle,512
cmp_part_g900,bench_counter_updates_per_cycle,512
cmp_part_g900,bench_fail_flag_cycles,6
cmp_part_g900,cell_area_um2,3400.99
cmp_part_g900,core_area_um2,30831.8
cmp_part_g900,die_area_um2,32381.5
cmp_part_g900,excepted_endpoints,0
cmp_part_g900,exceptions,1
cmp_part_g900,hold_slack_ns,0.003111
cmp_part_g900,period_ns,0.9
cmp_part_g900,power_mw,102.304
cmp_part_g900,setup_slack_ns,0.003245
cmp_part_g900,synth_cells,18058
cmp_part_g900,timed_endpoints,24576
cmp_part_g900,wire_length_um,308511
cmp_top,bench_compared_bits_per_cycle,512
cmp_top,bench_counter_updates_per_cycle,512
cmp_top,bench_fail_flag_cycles,6
cmp_top,cell_area_um2,4316.5
cmp_top,core_area_um2,204425
cmp_top,die_area_um2,208367
cmp_top,excepted_endpoints,8
cmp_top,exceptions,3
cmp_top,hold_slack_ns,0.003425
cmp_top,max_delays_ns,1
cmp_top,period_ns,1
cmp_top,power_mw,387.886
cmp_top,setup_slack_ns,0.118748
cmp_top,synth_cells,17436
cmp_top,timed_endpoints,26200
cmp_top,wire_length_um,503005
cmp_top_eco,bench_compared_bits_per_cycle,512
cmp_top_eco,bench_counter_updates_per_cycle,512
cmp_top_eco,bench_fail_flag_cycles,6
cmp_top_eco,cell_area_um2,4255.04
cmp_top_eco,core_area_um2,204425
cmp_top_eco,die_area_um2,208367
cmp_top_eco,excepted_endpoints,8
cmp_top_eco,exceptions,3
cmp_top_eco,hold_slack_ns,0.001649
cmp_top_eco,max_delays_ns,1
cmp_top_eco,period_ns,1
cmp_top_eco,power_mw,386.261
cmp_top_eco,setup_slack_ns,0.039671
cmp_top_eco,synth_cells,17742
cmp_top_eco,timed_endpoints,26196
cmp_top_eco,wire_length_um,493570
cmp_top_g900,bench_compared_bits_per_cycle,512
cmp_top_g900,bench_counter_updates_per_cycle,512
cmp_top_g900,bench_fail_flag_cycles,6
cmp_top_g900,cell_area_um2,4316.5
cmp_top_g900,core_area_um2,204425
cmp_top_g900,die_area_um2,208367
cmp_top_g900,excepted_endpoints,8
cmp_top_g900,exceptions,3
cmp_top_g900,hold_slack_ns,0.003425
cmp_top_g900,max_delays_ns,1
cmp_top_g900,period_ns,0.9
cmp_top_g900,power_mw,430.54
cmp_top_g900,setup_slack_ns,0.018748
cmp_top_g900,synth_cells,17436
cmp_top_g900,timed_endpoints,26200
cmp_top_g900,wire_length_um,503005
