source flow/settings.tcl

set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner comes first and sets the units; the SRAM views come last
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_lef -tech $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
set_dont_use $synth_dont_use

# SETTINGS
# Registers keep their names and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $design_top {*}$rtl_files
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# The always-enabled gate of the ungated core branch would become a wire
set_dont_touch [get_cells -filter "ref_name == $clock_gate_cell" *.u_cell]

# BUILD
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$design_top.v
