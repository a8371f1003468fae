source flow/settings.tcl
source flow/open.tcl

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)

# One session a corner, so that every view carries its own corner alone
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
if {[dict exists $corner_rc $view]} {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$view.lib
} else {
    read_liberty $slow_lib
}
foreach lib $sram_libs { read_liberty $lib }
read_db $build_dir/11_finish.odb
set ::clock_tree_built 1

# TIMING VIEWS
if {[dict exists $corner_rc $view]} {
    read_sdc $views_dir/func_view.sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rcx_rules_dir/rules.openrcx.sky130A.[dict get $corner_rc $view].calibre
    write_spef $views_dir/${design_top}_$view.spef
    write_timing_model -library_name ${design_top}_$view $views_dir/${design_top}_$view.lib
}

# CONSTRAINTS BY MODE
if {$view in {func shift}} {
    read_sdc constraints/$view.sdc
    write_sdc $views_dir/${design_top}_$view.sdc
}

# ABSTRACT AND NETLIST
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    set physical [lmap inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__fill_* [$master getName]]} {
            $master getName
        } else continue
    }]
    write_verilog -remove_cells [lsort -unique $physical] $views_dir/$design_top.v
}
