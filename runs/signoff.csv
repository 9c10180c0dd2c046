name,figure,value
rabaul_hdm,bench_cycles,25306
rabaul_hdm,bench_latency_cycles,8
rabaul_hdm,bench_llrs_per_cycle,16
rabaul_hdm,cell_area_um2,5535.17
rabaul_hdm,core_area_um2,19791.7
rabaul_hdm,die_area_um2,20407.9
rabaul_hdm,excepted_endpoints,1083
rabaul_hdm,exceptions,17
rabaul_hdm,hold_slack_ns,0.009371
rabaul_hdm,max_delays_ns,23.757
rabaul_hdm,period_ns,0.941
rabaul_hdm,power_mw,54.7851
rabaul_hdm,setup_slack_ns,0.033478
rabaul_hdm,synth_cells,36250
rabaul_hdm,timed_endpoints,22851
rabaul_hdm,wire_length_um,318551
rabaul_hdm_1g25,bench_cycles,25819
rabaul_hdm_1g25,bench_latency_cycles,8
rabaul_hdm_1g25,bench_llrs_per_cycle,16
rabaul_hdm_1g25,cell_area_um2,5829.55
rabaul_hdm_1g25,core_area_um2,19791.7
rabaul_hdm_1g25,die_area_um2,20407.9
rabaul_hdm_1g25,excepted_endpoints,1083
rabaul_hdm_1g25,exceptions,17
rabaul_hdm_1g25,hold_slack_ns,0.006033
rabaul_hdm_1g25,max_delays_ns,23.875
rabaul_hdm_1g25,period_ns,0.8
rabaul_hdm_1g25,power_mw,65.587
rabaul_hdm_1g25,setup_slack_ns,0.003565
rabaul_hdm_1g25,synth_cells,38536
rabaul_hdm_1g25,timed_endpoints,23049
rabaul_hdm_1g25,wire_length_um,337868
rabaul_hdm_1g25_base,bench_cycles,25819
rabaul_hdm_1g25_base,bench_latency_cycles,8
rabaul_hdm_1g25_base,bench_llrs_per_cycle,16
rabaul_hdm_1g25_base,cell_area_um2,5830.67
rabaul_hdm_1g25_base,core_area_um2,19791.7
rabaul_hdm_1g25_base,die_area_um2,20407.9
rabaul_hdm_1g25_base,excepted_endpoints,1083
rabaul_hdm_1g25_base,exceptions,17
rabaul_hdm_1g25_base,hold_slack_ns,0.005946
rabaul_hdm_1g25_base,max_delays_ns,23.875
rabaul_hdm_1g25_base,period_ns,0.8
rabaul_hdm_1g25_base,power_mw,65.3728
rabaul_hdm_1g25_base,setup_slack_ns,0.008659
rabaul_hdm_1g25_base,synth_cells,37544
rabaul_hdm_1g25_base,timed_endpoints,23049
rabaul_hdm_1g25_base,wire_length_um,337816
rabaul_hdm_1g25_metal,bench_cycles,25819
rabaul_hdm_1g25_metal,bench_latency_cycles,8
rabaul_hdm_1g25_metal,bench_llrs_per_cycle,16
rabaul_hdm_1g25_metal,cell_area_um2,5873.84
rabaul_hdm_1g25_metal,core_area_um2,19791.7
rabaul_hdm_1g25_metal,die_area_um2,20407.9
rabaul_hdm_1g25_metal,excepted_endpoints,1083
rabaul_hdm_1g25_metal,exceptions,17
rabaul_hdm_1g25_metal,hold_slack_ns,0.005222
rabaul_hdm_1g25_metal,max_delays_ns,23.875
rabaul_hdm_1g25_metal,period_ns,0.8
rabaul_hdm_1g25_metal,power_mw,65.7456
rabaul_hdm_1g25_metal,setup_slack_ns,0.008526
rabaul_hdm_1g25_metal,synth_cells,37544
rabaul_hdm_1g25_metal,timed_endpoints,23049
rabaul_hdm_1g25_metal,wire_length_um,338392
rabaul_hdm_1g25_rev2,bench_cycles,25819
rabaul_hdm_1g25_rev2,bench_latency_cycles,8
rabaul_hdm_1g25_rev2,bench_llrs_per_cycle,16
rabaul_hdm_1g25_rev2,cell_area_um2,5873.84
rabaul_hdm_1g25_rev2,core_area_um2,19791.7
rabaul_hdm_1g25_rev2,die_area_um2,20407.9
rabaul_hdm_1g25_rev2,excepted_endpoints,1083
rabaul_hdm_1g25_rev2,exceptions,17
rabaul_hdm_1g25_rev2,hold_slack_ns,0.005201
rabaul_hdm_1g25_rev2,max_delays_ns,23.875
rabaul_hdm_1g25_rev2,period_ns,0.8
rabaul_hdm_1g25_rev2,power_mw,65.7485
rabaul_hdm_1g25_rev2,setup_slack_ns,0.007299
rabaul_hdm_1g25_rev2,synth_cells,37734
rabaul_hdm_1g25_rev2,timed_endpoints,23053
rabaul_hdm_1g25_rev2,wire_length_um,338438
rabaul_hdm_eco,bench_cycles,25306
rabaul_hdm_eco,bench_latency_cycles,8
rabaul_hdm_eco,bench_llrs_per_cycle,16
rabaul_hdm_eco,cell_area_um2,5559.75
rabaul_hdm_eco,core_area_um2,19791.7
rabaul_hdm_eco,die_area_um2,20407.9
rabaul_hdm_eco,excepted_endpoints,1083
rabaul_hdm_eco,exceptions,17
rabaul_hdm_eco,hold_slack_ns,0.005704
rabaul_hdm_eco,max_delays_ns,23.757
rabaul_hdm_eco,period_ns,0.941
rabaul_hdm_eco,power_mw,54.8758
rabaul_hdm_eco,setup_slack_ns,0.033311
rabaul_hdm_eco,synth_cells,35931
rabaul_hdm_eco,timed_endpoints,23043
rabaul_hdm_eco,wire_length_um,320502
rabaul_hdm_l6,bench_cycles,27245
rabaul_hdm_l6,bench_latency_cycles,8
rabaul_hdm_l6,bench_llrs_per_cycle,24
rabaul_hdm_l6,cell_area_um2,7009.87
rabaul_hdm_l6,core_area_um2,25489.5
rabaul_hdm_l6,die_area_um2,26209.7
rabaul_hdm_l6,excepted_endpoints,1083
rabaul_hdm_l6,exceptions,17
rabaul_hdm_l6,hold_slack_ns,0.004234
rabaul_hdm_l6,max_delays_ns,24.2275
rabaul_hdm_l6,period_ns,0.941
rabaul_hdm_l6,power_mw,73.4994
rabaul_hdm_l6,setup_slack_ns,0.025535
rabaul_hdm_l6,synth_cells,44999
rabaul_hdm_l6,timed_endpoints,27989
rabaul_hdm_l6,wire_length_um,466184
rabaul_hdm_l6_lp,bench_cycles,27245
rabaul_hdm_l6_lp,bench_latency_cycles,8
rabaul_hdm_l6_lp,bench_llrs_per_cycle,24
rabaul_hdm_l6_lp,cell_area_um2,6981.11
rabaul_hdm_l6_lp,core_area_um2,25489.5
rabaul_hdm_l6_lp,die_area_um2,26209.7
rabaul_hdm_l6_lp,excepted_endpoints,1095
rabaul_hdm_l6_lp,exceptions,17
rabaul_hdm_l6_lp,hold_slack_ns,0.007559
rabaul_hdm_l6_lp,logic_power_mw,14.8765
rabaul_hdm_l6_lp,max_delays_ns,24.2275
rabaul_hdm_l6_lp,period_ns,0.941
rabaul_hdm_l6_lp,power_mw,71.8711
rabaul_hdm_l6_lp,setup_slack_ns,0.029909
rabaul_hdm_l6_lp,synth_cells,45076
rabaul_hdm_l6_lp,timed_endpoints,28019
rabaul_hdm_l6_lp,wire_length_um,483856
