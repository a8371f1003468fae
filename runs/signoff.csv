name,figure,value
ferrite_mvt,cell_area_um2,645567
ferrite_mvt,core_area_um2,4.88788e+06
ferrite_mvt,die_area_um2,4.98798e+06
ferrite_mvt,excepted_endpoints,926
ferrite_mvt,exceptions,29
ferrite_mvt,hold_slack_ns,0.016302
ferrite_mvt,max_delays_ns,112.5
ferrite_mvt,period_ns,10
ferrite_mvt,setup_slack_ns,1.13025
ferrite_mvt,synth_cells,38004
ferrite_mvt,timed_endpoints,59278
ferrite_mvt,wire_length_um,2.61363e+06
