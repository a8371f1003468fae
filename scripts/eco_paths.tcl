# Every path into and out of the cells that a metal fix uses, on the sign-off's extraction
set corner $::env(CORNER)
set top ferrite_mvt

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CELLS OF THE FIX
set registers {}
set gates {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "spare"} continue
    set name [lindex $line 1]
    if {[get_cells -quiet $name] eq ""} { error "eco paths: $name is not in the netlist" }
    if {[lindex $line 3] in {dfr dfx}} { lappend registers $name } else { lappend gates $name }
}
close $file
if {![llength $registers]} { error "eco paths: the fix names no register" }

proc worst {kind args} {
    set path [lindex [find_timing_paths -path_delay $kind {*}$args -group_path_count 1] 0]
    if {$path eq ""} { return [list none -] }
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# SLACK
# From and to each new register, through each new gate, and on each new reset pin
foreach register $registers {
    foreach {label kind args} [list \
            "setup from" max [list -from [get_cells $register]] \
            "hold from" min [list -from [get_cells $register]] \
            "setup to" max [list -to [get_pins $register/D]] \
            "hold to" min [list -to [get_pins $register/D]] \
            "recovery" max [list -to [get_pins $register/RESET_B]] \
            "removal" min [list -to [get_pins $register/RESET_B]]] {
        lassign [worst $kind {*}$args] slack endpoint
        puts [format "eco paths: %s %-28s %-12s %8s ns  %s" $corner $register $label $slack $endpoint]
    }
}
foreach gate $gates {
    foreach {label kind} {"setup through" max "hold through" min} {
        lassign [worst $kind -through [get_cells $gate]] slack endpoint
        puts [format "eco paths: %s %-28s %-12s %8s ns  %s" $corner $gate $label $slack $endpoint]
    }
}
