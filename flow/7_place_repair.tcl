source flow/settings.tcl
source flow/open.tcl

open_stage 6_scan_stitch

# Scan enable and test mode switch in shift, so they get port buffers and a buffer tree here, and
# the shift paths are repaired with the functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The test clock is a clock only in shift and keeps its port free of a data buffer
set_dont_touch [get_nets test_clk]
set_max_fanout $repair_max_fanout [current_design]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_design

# TIMING
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 7_place_repair
write_verilog $build_dir/7_place_repair.v
save_stage 7_place_repair
