source flow/settings.tcl
source flow/open.tcl

open_stage 6_scan_stitch

# Scan enable and test mode switch in shift, so they get port buffers and a buffer tree here, and
# the shift paths are repaired with the functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The test clock is a clock only in shift and gets a clock buffer at its pin below, not a data buffer
set_dont_touch [get_nets test_clk]
set_max_fanout $repair_max_fanout [current_design]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 1]

# SRAM PORT 1 TIES
# Port 1 of every SRAM is unused, and its pins face the die edges. Each of its inputs gets a tie
# cell of its own, at the nearest row, on a net kept from later repair, because the timing-driven
# global placement had buffered the one shared tie net and left 0.95 ns of slew on an SRAM pin.
# One tie for each macro made nets around three of its edges, one of them over the antenna ratio.
# Net and cell names differ and carry no dots: a net named like its cell stopped the netlist
# reader, and the timer matched no extraction to such nets.
set tie_master [[ord::get_db] findMaster [lindex $tie_cell 0]]
set ties 0
set srams [lmap inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set inst
}]
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(clk1|csb1|addr1\[[0-9]+\])$} $pin]} continue
        set shared [$iterm getNet]
        $iterm disconnect
        if {$shared ne "NULL"} { remove_dangling $shared }

        set tie [odb::dbInst_create [block] $tie_master sram_port1_tie_$ties]
        set net [odb::dbNet_create [block] sram_port1_level_$ties]
        [$tie findITerm [expr {$pin eq "csb1" ? [lindex $tie_cell 1] : [lindex $tie_cell 2]}]] connect $net
        $iterm connect $net
        set box [$iterm getBBox]
        $tie setLocation [$box xCenter] [$box yCenter]
        $tie setPlacementStatus PLACED
        $net setDoNotTouch 1
        incr ties
    }
}
puts "7_place_repair: port 1 of [llength $srams] SRAMs tied from $ties cells of their own"

# LINK PORT DRIVERS
# The link outputs drive 1 pF. At ss no buffer meets the cells' 1.5 ns slew limit into it (buf_16
# gives 1.51 ns) while clkinv_16 gives 1.08 ns, so each port buffer is followed by a pair of
# inverters, the large one at the pin on the east edge.
set small_master [[ord::get_db] findMaster $port_inverter_cells(small)]
set large_master [[ord::get_db] findMaster $port_inverter_cells(large)]
set drivers 0
foreach bterm [[block] getBTerms] {
    if {![regexp {^(link_data\[[0-9]+\]|link_valid)$} [$bterm getName]]} continue
    set port_net [$bterm getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set name link_driver_$drivers
    set first_net [odb::dbNet_create [block] ${name}_a]
    set second_net [odb::dbNet_create [block] ${name}_b]
    [$buffer findITerm X] disconnect
    [$buffer findITerm X] connect $first_net
    set small [odb::dbInst_create [block] $small_master ${name}_small]
    [$small findITerm A] connect $first_net
    [$small findITerm Y] connect $second_net
    set large [odb::dbInst_create [block] $large_master ${name}_large]
    [$large findITerm A] connect $second_net
    [$large findITerm Y] connect $port_net

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[[[block] getCoreArea] xMax] - [$large_master getWidth]}]
    foreach inst [list $large $small $buffer] {
        $inst setLocation $x [$pin yCenter]
        $inst setPlacementStatus PLACED
    }
    $large setDoNotTouch 1
    $port_net setDoNotTouch 1
    incr drivers
}
puts "7_place_repair: $drivers link port drivers"

# TEST CLOCK PORT
# The test clock crosses the die to the four clock muxes. A clock buffer beside the pin takes
# that net, so that the top sees one buffer's input at the pin: with 0.2 pF lumped at the pin,
# the shift timing views were up to 0.23 ns off the block at ss.
set port_net [[block] findNet test_clk]
set clock_net [odb::dbNet_create [block] test_clk_buffered]
$port_net setDoNotTouch 0
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $clock_net
}
set port_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $test_clock_port_cell] test_clk_port_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $clock_net
set pin [[lindex [[[block] findBTerm test_clk] getBPins] 0] getBBox]
$port_buffer setLocation [$pin xCenter] [[[block] getCoreArea] yMin]
$port_buffer setPlacementStatus PLACED
$port_buffer setDoNotTouch 1
$port_net setDoNotTouch 1
puts "7_place_repair: test clock pin drives [$port_buffer getName] ([[$port_buffer getMaster] getName])"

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
