source flow/settings.tcl

# LIMIT
# The SRAM views are characterized up to 0.04 ns of input slew and set 0.5 ns by default. Inputs
# are held to that default, and every SRAM arc beyond 0.04 ns is an extrapolation.
set sram_slew_limit 0.5
if {[info exists ::env(SRAM_CASE)]} { source $::env(SRAM_CASE) }

# DESIGN
set corner $::env(SRAM_CORNER)
set spef $::env(SRAM_SPEF)
if {![file exists $spef]} {
    puts "sram: $corner has no parasitics at $spef"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs { read_liberty $lib }
read_def $::env(SRAM_DEF)
read_spef $spef

set mode $::env(SRAM_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# WORST INPUT SLEW
set worst 0.0
set worst_pin ""
foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} continue
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$worst_pin eq ""} {
    puts "sram: $mode $corner found no SRAM input pins"
    exit 1
}
set verdict [expr {$worst <= $sram_slew_limit ? "pass" : "FAIL"}]
puts [format "sram: %s %s worst input slew %.3f ns at %s, limit %.3f ns, %s" \
    $mode $corner $worst $worst_pin $sram_slew_limit $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
