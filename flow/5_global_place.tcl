source flow/settings.tcl
source flow/open.tcl

open_stage 4_scan_swap

estimate_parasitics -placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

report_stage 5_global_place
save_stage 5_global_place
