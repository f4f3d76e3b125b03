name,figure,value
lucuma_hhd,bench_digests_per_cycle,1
lucuma_hhd,bench_update_latency_cycles,13
lucuma_hhd,cell_area_um2,16421.9
lucuma_hhd,core_area_um2,32502
lucuma_hhd,die_area_um2,34121.4
lucuma_hhd,excepted_endpoints,2936
lucuma_hhd,exceptions,8
lucuma_hhd,hold_slack_ns,0.004705
lucuma_hhd,max_delays_ns,0.735
lucuma_hhd,period_ns,0.735
lucuma_hhd,power_mw,218.78
lucuma_hhd,setup_slack_ns,0.081756
lucuma_hhd,synth_cells,82096
lucuma_hhd,timed_endpoints,98126
lucuma_hhd,wire_length_um,660323
lucuma_hhd_1500,bench_digests_per_cycle,1
lucuma_hhd_1500,bench_update_latency_cycles,13
lucuma_hhd_1500,cell_area_um2,16561.3
lucuma_hhd_1500,core_area_um2,32502
lucuma_hhd_1500,die_area_um2,34121.4
lucuma_hhd_1500,excepted_endpoints,3724
lucuma_hhd_1500,exceptions,8
lucuma_hhd_1500,hold_slack_ns,0.004538
lucuma_hhd_1500,max_delays_ns,0.666
lucuma_hhd_1500,period_ns,0.666
lucuma_hhd_1500,power_mw,237.735
lucuma_hhd_1500,setup_slack_ns,0.027424
lucuma_hhd_1500,synth_cells,82899
lucuma_hhd_1500,timed_endpoints,98126
lucuma_hhd_1500,wire_length_um,691133
lucuma_hhd_eco1,bench_digests_per_cycle,1
lucuma_hhd_eco1,bench_update_latency_cycles,13
lucuma_hhd_eco1,cell_area_um2,16443
lucuma_hhd_eco1,core_area_um2,32502
lucuma_hhd_eco1,die_area_um2,34121.4
lucuma_hhd_eco1,excepted_endpoints,3724
lucuma_hhd_eco1,exceptions,8
lucuma_hhd_eco1,hold_slack_ns,0.004705
lucuma_hhd_eco1,max_delays_ns,0.735
lucuma_hhd_eco1,period_ns,0.735
lucuma_hhd_eco1,power_mw,218.783
lucuma_hhd_eco1,setup_slack_ns,0.029384
lucuma_hhd_eco1,synth_cells,81827
lucuma_hhd_eco1,timed_endpoints,98126
lucuma_hhd_eco1,wire_length_um,661515
lucuma_hhd_eco2,bench_digests_per_cycle,1
lucuma_hhd_eco2,bench_update_latency_cycles,13
lucuma_hhd_eco2,cell_area_um2,16612.6
lucuma_hhd_eco2,core_area_um2,32502
lucuma_hhd_eco2,die_area_um2,34121.4
lucuma_hhd_eco2,excepted_endpoints,3724
lucuma_hhd_eco2,exceptions,8
lucuma_hhd_eco2,hold_slack_ns,0.004518
lucuma_hhd_eco2,max_delays_ns,0.666
lucuma_hhd_eco2,period_ns,0.666
lucuma_hhd_eco2,power_mw,236.474
lucuma_hhd_eco2,setup_slack_ns,0.034219
lucuma_hhd_eco2,synth_cells,82560
lucuma_hhd_eco2,timed_endpoints,98144
lucuma_hhd_eco2,wire_length_um,660802
lucuma_hhd_levels4,bench_digests_per_cycle,1
lucuma_hhd_levels4,bench_update_latency_cycles,13
lucuma_hhd_levels4,cell_area_um2,12940.1
lucuma_hhd_levels4,core_area_um2,24896.1
lucuma_hhd_levels4,die_area_um2,26315.9
lucuma_hhd_levels4,excepted_endpoints,3708
lucuma_hhd_levels4,exceptions,8
lucuma_hhd_levels4,hold_slack_ns,0.005107
lucuma_hhd_levels4,max_delays_ns,0.666
lucuma_hhd_levels4,period_ns,0.666
lucuma_hhd_levels4,power_mw,81.6954
lucuma_hhd_levels4,setup_slack_ns,0.04591
lucuma_hhd_levels4,synth_cells,63151
lucuma_hhd_levels4,timed_endpoints,75958
lucuma_hhd_levels4,wire_length_um,450836
lucuma_hhd_levels8,bench_digests_per_cycle,1
lucuma_hhd_levels8,bench_update_latency_cycles,13
lucuma_hhd_levels8,cell_area_um2,20282.7
lucuma_hhd_levels8,core_area_um2,40276.1
lucuma_hhd_levels8,die_area_um2,42076.6
lucuma_hhd_levels8,excepted_endpoints,2952
lucuma_hhd_levels8,exceptions,8
lucuma_hhd_levels8,hold_slack_ns,0.003351
lucuma_hhd_levels8,max_delays_ns,0.735
lucuma_hhd_levels8,period_ns,0.735
lucuma_hhd_levels8,power_mw,283.099
lucuma_hhd_levels8,setup_slack_ns,0.05657
lucuma_hhd_levels8,synth_cells,102270
lucuma_hhd_levels8,timed_endpoints,120350
lucuma_hhd_levels8,wire_length_um,811634
lucuma_hhd_lowpower,bench_digests_per_cycle,1
lucuma_hhd_lowpower,bench_update_latency_cycles,13
lucuma_hhd_lowpower,cell_area_um2,16892.9
lucuma_hhd_lowpower,core_area_um2,32502
lucuma_hhd_lowpower,die_area_um2,34121.4
lucuma_hhd_lowpower,excepted_endpoints,3724
lucuma_hhd_lowpower,exceptions,8
lucuma_hhd_lowpower,hold_slack_ns,0.00312
lucuma_hhd_lowpower,max_delays_ns,0.666
lucuma_hhd_lowpower,period_ns,0.666
lucuma_hhd_lowpower,power_mw,120.944
lucuma_hhd_lowpower,setup_slack_ns,0.018376
lucuma_hhd_lowpower,synth_cells,82284
lucuma_hhd_lowpower,timed_endpoints,98220
lucuma_hhd_lowpower,wire_length_um,625859
lucuma_hhd_spares,bench_digests_per_cycle,1
lucuma_hhd_spares,bench_update_latency_cycles,13
lucuma_hhd_spares,cell_area_um2,16612.6
lucuma_hhd_spares,core_area_um2,32502
lucuma_hhd_spares,die_area_um2,34121.4
lucuma_hhd_spares,excepted_endpoints,3724
lucuma_hhd_spares,exceptions,8
lucuma_hhd_spares,hold_slack_ns,0.004518
lucuma_hhd_spares,max_delays_ns,0.666
lucuma_hhd_spares,period_ns,0.666
lucuma_hhd_spares,power_mw,236.473
lucuma_hhd_spares,setup_slack_ns,0.034219
lucuma_hhd_spares,synth_cells,82504
lucuma_hhd_spares,timed_endpoints,98144
lucuma_hhd_spares,wire_length_um,660513
