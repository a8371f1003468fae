name,figure,value
ferrite_mvt,bench_fit_cycles,45.33
ferrite_mvt,bench_ready_cycles,4
ferrite_mvt,bench_wake_cycles,3
ferrite_mvt,bench_workload_from_ns,138242
ferrite_mvt,bench_workload_to_ns,306378
ferrite_mvt,cell_area_um2,574968
ferrite_mvt,core_area_um2,4.87866e+06
ferrite_mvt,die_area_um2,4.97869e+06
ferrite_mvt,excepted_endpoints,908
ferrite_mvt,exceptions,36
ferrite_mvt,hold_slack_ns,0.115962
ferrite_mvt,max_delays_ns,117.5
ferrite_mvt,period_ns,10
ferrite_mvt,power_mw,51.7719
ferrite_mvt,setup_slack_ns,2.73516
ferrite_mvt,synth_cells,37924
ferrite_mvt,timed_endpoints,47434
ferrite_mvt,wire_length_um,2.53779e+06
ferrite_mvt_compact,bench_fit_cycles,45.33
ferrite_mvt_compact,bench_ready_cycles,7
ferrite_mvt_compact,bench_wake_cycles,4
ferrite_mvt_compact,bench_workload_from_ns,138242
ferrite_mvt_compact,bench_workload_to_ns,306378
ferrite_mvt_compact,cell_area_um2,595507
ferrite_mvt_compact,core_area_um2,3.50147e+06
ferrite_mvt_compact,die_area_um2,3.58643e+06
ferrite_mvt_compact,excepted_endpoints,1114
ferrite_mvt_compact,exceptions,38
ferrite_mvt_compact,hold_slack_ns,0.109695
ferrite_mvt_compact,max_delays_ns,117.5
ferrite_mvt_compact,period_ns,10
ferrite_mvt_compact,power_mw,52.9636
ferrite_mvt_compact,setup_slack_ns,2.34394
ferrite_mvt_compact,synth_cells,39262
ferrite_mvt_compact,timed_endpoints,48334
ferrite_mvt_compact,wire_length_um,2.53449e+06
ferrite_mvt_eco1,bench_fit_cycles,45.33
ferrite_mvt_eco1,bench_ready_cycles,4
ferrite_mvt_eco1,bench_wake_cycles,3
ferrite_mvt_eco1,bench_workload_from_ns,138242
ferrite_mvt_eco1,bench_workload_to_ns,306378
ferrite_mvt_eco1,cell_area_um2,561934
ferrite_mvt_eco1,core_area_um2,4.87866e+06
ferrite_mvt_eco1,die_area_um2,4.97869e+06
ferrite_mvt_eco1,excepted_endpoints,910
ferrite_mvt_eco1,exceptions,36
ferrite_mvt_eco1,hold_slack_ns,0.117092
ferrite_mvt_eco1,max_delays_ns,117.5
ferrite_mvt_eco1,period_ns,10
ferrite_mvt_eco1,power_mw,51.5901
ferrite_mvt_eco1,setup_slack_ns,1.41756
ferrite_mvt_eco1,synth_cells,37924
ferrite_mvt_eco1,timed_endpoints,47648
ferrite_mvt_eco1,wire_length_um,2.59923e+06
ferrite_mvt_eco2,bench_fit_cycles,45.33
ferrite_mvt_eco2,bench_ready_cycles,4
ferrite_mvt_eco2,bench_wake_cycles,3
ferrite_mvt_eco2,bench_workload_from_ns,138242
ferrite_mvt_eco2,bench_workload_to_ns,306378
ferrite_mvt_eco2,cell_area_um2,574968
ferrite_mvt_eco2,core_area_um2,4.87866e+06
ferrite_mvt_eco2,die_area_um2,4.97869e+06
ferrite_mvt_eco2,excepted_endpoints,910
ferrite_mvt_eco2,exceptions,38
ferrite_mvt_eco2,hold_slack_ns,0.115962
ferrite_mvt_eco2,max_delays_ns,117.5
ferrite_mvt_eco2,period_ns,10
ferrite_mvt_eco2,power_mw,51.7803
ferrite_mvt_eco2,setup_slack_ns,2.73516
ferrite_mvt_eco2,synth_cells,37960
ferrite_mvt_eco2,timed_endpoints,47454
ferrite_mvt_eco2,wire_length_um,2.54416e+06
ferrite_mvt_speed,bench_fit_cycles,45.33
ferrite_mvt_speed,bench_ready_cycles,4
ferrite_mvt_speed,bench_wake_cycles,3
ferrite_mvt_speed,bench_workload_from_ns,138242
ferrite_mvt_speed,bench_workload_to_ns,273178
ferrite_mvt_speed,cell_area_um2,577585
ferrite_mvt_speed,core_area_um2,3.50147e+06
ferrite_mvt_speed,die_area_um2,3.58643e+06
ferrite_mvt_speed,excepted_endpoints,916
ferrite_mvt_speed,exceptions,38
ferrite_mvt_speed,hold_slack_ns,0.134317
ferrite_mvt_speed,max_delays_ns,105
ferrite_mvt_speed,period_ns,10
ferrite_mvt_speed,power_mw,53.6059
ferrite_mvt_speed,setup_slack_ns,1.14373
ferrite_mvt_speed,synth_cells,39286
ferrite_mvt_speed,timed_endpoints,47554
ferrite_mvt_speed,wire_length_um,2.48276e+06
