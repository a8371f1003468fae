name,figure,value
ferrite_mvt,bench_fit_cycles,45.33
ferrite_mvt,bench_ready_cycles,4
ferrite_mvt,bench_wake_cycles,3
ferrite_mvt,bench_workload_from_ns,138242
ferrite_mvt,bench_workload_to_ns,306378
ferrite_mvt,cell_area_um2,631095
ferrite_mvt,core_area_um2,4.87866e+06
ferrite_mvt,die_area_um2,4.97869e+06
ferrite_mvt,excepted_endpoints,926
ferrite_mvt,exceptions,34
ferrite_mvt,hold_slack_ns,0.140722
ferrite_mvt,max_delays_ns,112.5
ferrite_mvt,period_ns,10
ferrite_mvt,power_mw,90.724
ferrite_mvt,setup_slack_ns,2.35879
ferrite_mvt,synth_cells,37870
ferrite_mvt,timed_endpoints,59230
ferrite_mvt,wire_length_um,2.6264e+06
