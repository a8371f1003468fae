set side $::env(PORT_SIDE)
set corner $::env(CORNER)
set mode $::env(MODE)
set top ferrite_mvt

# DESIGN
# The block is its routed netlist with the SPEF of the corner. The view is its Liberty cell alone,
# under a top that only wires the ports through.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$side eq "block"} {
    foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
    read_verilog $::env(NETLIST)
    link_design $top
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(WRAPPER)
    link_design ${top}_view
}

# CLOCKS AND MODE
# Both sides get the same surroundings (the specification's drivers and loads, the 5% derate, no
# uncertainty), so that slack differs only where the view differs from the block
source constraints/periods.sdc
if {$mode eq "func"} {
    set periods [list acq_clk $acq_period core_clk $core_period link_clk $link_period apb_clk $apb_period]
    set case {test_mode 0 scan_en 0}
    set port_clocks {
        acq_clk {hit* acq_stop_req acq_stop_ack time_sync scan_in[4] scan_in[5] scan_out[4] scan_out[5] rst_n}
        core_clk {irq status[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3] rst_n}
        link_clk {link_ready link_data[*] link_valid scan_in[7] scan_out[7] rst_n}
        apb_clk {apb_* scan_in[6] scan_out[6] rst_n}
    }
} else {
    set periods [list test_clk $test_period]
    set case {test_mode 1 scan_en 1 hit* 0 acq_stop_req 0 time_sync 0}
    set port_clocks {test_clk {*}}
}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
dict for {port value} $case {
    set_case_analysis $value [get_ports $port]
}
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set clock_ports [get_ports {acq_clk core_clk link_clk apb_clk test_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [delete_from_list [all_inputs] $clock_ports]
set_load 0.1 [all_outputs]
set_load 1.0 [get_ports {link_data[*] link_valid}]

# The one exception on a port: in the functional mode the chip reset is released by the
# synchronizers, so its removal is not timed, as in the block's own constraints
if {$mode eq "func"} {
    set_false_path -hold -from [get_ports rst_n]
}

# PORT SLACK
# Every data port against its own clock at zero external delay
proc worst {args} {
    set found {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

set skipped [concat [dict keys $periods] [dict keys $case]]
set table [open $::env(OUT) w]
dict for {clock patterns} $port_clocks {
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_full_name $port] ni $skipped} { lappend ports $port }
    }
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    if {[llength $inputs]} { set_input_delay 0.0 -clock $clock $inputs }
    if {[llength $outputs]} { set_output_delay 0.0 -clock $clock $outputs }

    foreach port $inputs {
        set name [get_full_name $port]
        foreach {check delay} {setup max hold min} {
            set path [worst -from $port -path_delay $delay]
            if {$path ne ""} { puts $table [join [list $name $clock $check {*}$path] \t] }
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach {check delay} {out_max max out_min min} {
            set path [worst -to $port -path_delay $delay]
            if {$path ne ""} { puts $table [join [list $name $clock $check {*}$path] \t] }
        }
    }

    if {[llength $inputs]} { unset_input_delay -clock $clock $inputs }
    if {[llength $outputs]} { unset_output_delay -clock $clock $outputs }
}
close $table
puts "port timing: $side $mode $corner written to $::env(OUT)"
