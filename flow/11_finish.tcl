source flow/settings.tcl
source flow/open.tcl

open_stage 10_eco 0

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
density_fill -rules $fill_rules

save_stage 11_finish
write_verilog $build_dir/11_finish.v
