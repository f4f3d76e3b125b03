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
