source flow/settings.tcl
source flow/open.tcl

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss_100C_1v60"}]
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# The release's name goes on the first line of every view, in the file's own comment form
proc name_release {path open {close ""}} {
    set file [open $path r]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file [string trimright "$open $::env(VIEW_RELEASE) $close"]
    puts -nonewline $file $text
    close $file
}

# KIT
# One corner a session: with several loaded, every timing view takes the slow clock-to-output
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs { read_liberty $lib }
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/11_finish.odb"}]

# PARASITICS
# Timing sees the extracted wires only once the SPEF is read back
set spef $views_dir/${design_top}_$corner.spef
if {$view eq "func"} {
    extract_parasitics -ext_model_file $rcx_rules_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
    write_spef $spef
    name_release $spef //
}
if {$view in {func shift sdc}} {
    read_spef $spef
}

# TIMING VIEWS
# The constraints carry no set_driving_cell, because the model would count the clock driver's delay
# into every arc
if {$view in {func shift}} {
    set mode $view
    set ::clock_tree_built 1
    read_sdc $views_dir/${mode}_view.sdc
    set_propagated_clock [all_clocks]
    run_hooks views
    write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top \
        $views_dir/${design_top}_${mode}_$corner.lib
    name_release $views_dir/${design_top}_${mode}_$corner.lib /* */
}

# CONSTRAINTS BY MODE
# Written after the tree, so that each port budget names the register at the mean clock arrival
if {$view eq "sdc"} {
    set ::clock_tree_built 1
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$mode.sdc
    foreach extra [expr {[info exists ::env(VIEW_SDC_EXTRA)] ? $::env(VIEW_SDC_EXTRA) : {}}] {
        if {[string match constraints/${mode}_* $extra]} { read_sdc $extra }
    }
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/${design_top}_$mode.sdc
    name_release $views_dir/${design_top}_$mode.sdc #
}

# ABSTRACT AND NETLISTS
if {$view eq "abstract"} {
    # The clock ports come from the router as plain signals
    foreach port {acq_clk core_clk link_clk apb_clk test_clk} { [[block] findBTerm $port] setSigType CLOCK }
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    name_release $views_dir/$design_top.lef #

    # Fill and taps hold no logic, so the netlist for the top leaves them out. The netlist with
    # supplies keeps every cell for the top's LVS.
    set physical [lsort -unique [lmap inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { $master getName } else continue
    }]]
    write_verilog -remove_cells $physical $views_dir/$design_top.v
    write_verilog -include_pwr_gnd $views_dir/${design_top}_pg.v
    name_release $views_dir/$design_top.v //
    name_release $views_dir/${design_top}_pg.v //
}
