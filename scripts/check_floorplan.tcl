source flow/settings.tcl
source flow/open.tcl
source flow/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(FLOOR_DEF)
if {[info exists ::env(FLOOR_CASE)]} { source $::env(FLOOR_CASE) }

set failures 0
proc result {name ok text} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
}

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set macros {}
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    # Filler cells of a finished layout hold no logic
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}

# OUTLINE
# Macros, cells and taps start at about 67% of the derivative's core and the trees and routing repair
# add under two points; a layout that takes far more cells than planned fails the upper bound
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$area / $core_area}]
lassign $utilization_window low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of a %.0f x %.0f um core (window %.1f%% to %.1f%%)" [expr {100 * $utilization}] \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $low}] [expr {100 * $high}]]
set die [[block] getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $aspect_window low high
result aspect [expr {$aspect >= $low && $aspect <= $high}] [format "die width over height %.3f (window %.2f to %.2f)" $aspect $low $high]

# KEEP-OUTS
# No cell and no row within the halo of a macro, and every row piece long enough for a tap
set halo [dbu $macro_halo]
set intruders {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
            [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
result keep-out [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"
set short {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $min_row_width} { lappend short [$row getName] }
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
            [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
            lappend short [$row getName]
        }
    }
}
result rows [expr {![llength $short]}] "[llength $short] row pieces under $min_row_width um or inside a halo"
set soft 0
foreach blockage [[block] getBlockages] { if {[$blockage isSoft]} { incr soft } }
result channels [expr {$soft >= 2}] "$soft soft blockages over the channels between paired macros"

# MACROS
# Port 0's data pins face the corridor between the rows, and the address pins a channel of at
# least the set width that is no core edge
set middle [expr {($core_y0 + $core_y1) / 2}]
proc pin_centre {inst pattern} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach macro $macros {
    set m [$macro getBBox]
    set mx0 [microns [$m xMin]]
    set my0 [microns [$m yMin]]
    set mx1 [microns [$m xMax]]
    set my1 [microns [$m yMax]]
    lassign [pin_centre $macro {dout0*}] data_x data_y
    set upper [expr {($my0 + $my1) / 2 > $middle}]
    set data_side [expr {$data_y - $my0 < $my1 - $data_y ? "south" : "north"}]
    set data_ok [expr {$data_side eq ($upper ? "south" : "north")}]
    lassign [pin_centre $macro {addr0*}] address_x address_y
    set west [expr {$address_x - $mx0 < $mx1 - $address_x}]
    set gap [expr {$west ? $mx0 - $core_x0 : $core_x1 - $mx1}]
    set edge 1
    foreach other $macros {
        if {$other eq $macro} continue
        set o [$other getBBox]
        if {[microns [$o yMax]] <= $my0 || [microns [$o yMin]] >= $my1} continue
        set distance [expr {$west ? $mx0 - [microns [$o xMax]] : [microns [$o xMin]] - $mx1}]
        if {$distance >= 0 && $distance <= $gap} {
            set gap $distance
            set edge 0
        }
    }
    set address_ok [expr {!$edge && $gap >= $address_channel - 0.5 || $edge && $gap >= $address_channel}]
    result macro [expr {$data_ok && $address_ok}] [format "%s %s: data pins on the %s edge, address pins on the %s edge facing %.1f um%s" \
        [$macro getName] [$macro getOrient] $data_side [expr {$west ? "west" : "east"}] \
        $gap [expr {$edge ? " to the core edge" : ""}]]
    set flush [expr {abs($mx0 - $core_x0) < 0.01 || abs($mx1 - $core_x1) < 0.01 || ($mx0 - $core_x0 >= $min_row_width && $core_x1 - $mx1 >= $min_row_width)}]
    if {!$flush} { result macro 0 "[$macro getName] leaves rows under $min_row_width um beside it" }
}

# PINS
proc on_die_edge {box side} {
    global die
    switch $side {
        top { expr {[$box yMax] == [$die yMax]} }
        bottom { expr {[$box yMin] == [$die yMin]} }
        left { expr {[$box xMin] == [$die xMin]} }
        right { expr {[$box xMax] == [$die xMax]} }
    }
}

foreach {side patterns} [list top [concat {*}$pins_north] right $pins_east bottom $pins_south] {
    set wrong {}
    foreach pattern $patterns {
        foreach bterm [[block] getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {![on_die_edge $box $side]} { lappend wrong [$bterm getName] }
        }
    }
    result pins [expr {![llength $wrong]}] "[llength $wrong] ports off the $side edge [lrange $wrong 0 4]"
}

# PIN ORDER
# On every edge the pins follow release 1.4's order, with its layers and sizes, and clock and reset
# pins keep their room from their neighbours
source flow/pin_order.tcl
set edge_side {north top south bottom east right west left}
set order_faults {}
set spacing_faults {}
dict for {edge pins} [release_pin_edges] {
    set placed {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            if {![on_die_edge $box [dict get $edge_side $edge]]} continue
            set along [expr {$edge in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
            set width [expr {$edge in {north south} ? [$box dx] : [$box dy]}]
            set depth [expr {$edge in {north south} ? [$box dy] : [$box dx]}]
            lappend placed [list [microns [expr {$along / 2.0}]] [$bterm getName] [[$box getTechLayer] getName] \
                [microns $width] [microns $depth]]
        }
    }
    set placed [lsort -real -index 0 $placed]
    set names [lmap pin $placed { lindex $pin 1 }]
    set release_names [lmap pin $pins { lindex $pin 0 }]
    if {$names ne $release_names} {
        set at 0
        while {[lindex $names $at] eq [lindex $release_names $at]} { incr at }
        lappend order_faults "$edge: [lindex $names $at] where 1.4 has [lindex $release_names $at]"
    }
    foreach pin $placed {
        lassign $pin along name layer width depth
        set release [lsearch -inline -index 0 $pins $name]
        if {$release ne "" && ([lindex $release 1] ne $layer || abs([lindex $release 2] - $width) > 0.001 ||
            abs([lindex $release 3] - $depth) > 0.001)} {
            lappend order_faults "$name: $layer $width x $depth where 1.4 has [lrange $release 1 3]"
        }
    }
    puts [format "pin order %s: %d pins, %d in 1.4" $edge [llength $placed] [llength $pins]]
    if {![llength $placed]} continue
    set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer [lindex $placed 0 2]]]
    set pitch [microns [lindex [expr {$edge in {north south} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] 2]]
    foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
        set gap [expr {[lindex $right 0] - [lindex $left 0]}]
        set spaced [expr {[lindex $left 1] in $spaced_pins || [lindex $right 1] in $spaced_pins}]
        set least [expr {($spaced ? $spaced_pin_tracks : $pin_tracks) * $pitch - 0.001}]
        if {$gap < $least} { lappend spacing_faults [format "%s and %s %.2f um apart" [lindex $left 1] [lindex $right 1] $gap] }
    }
}
result pin-order [expr {![llength $order_faults]}] "[llength $order_faults] departures from release 1.4 [lrange $order_faults 0 2]"
result pin-spacing [expr {![llength $spacing_faults]}] "[llength $spacing_faults] pairs closer than their tracks [lrange $spacing_faults 0 2]"

# LAYERS
set top_level [[[[ord::get_db] getTech] findLayer met4] getRoutingLevel]
set high {}
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
# The wire decoder gives each path's layer; opcode 12 ends a wire
set decoder [odb::new_dbWireDecoder]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != 12} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
result layers [expr {$signal_layers eq "met1-met4" && ![llength $high]}] "signals on $signal_layers, [llength $high] pins or wires above met4"

# SCAN
# Each chain runs from scan_in to scan_out through SCD pins, buffers and lockup latches
# Repair leaves buffers and inverter pairs on the chain nets; a search through them finds the next
# SCD pin, lockup latch or port
proc is_repeater {inst} {
    regexp {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp)_\d+$} [[$inst getMaster] getName]
}
proc next_on_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *__dlxtn_* [[$inst getMaster] getName]])} { return [list cell $inst] }
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
            }
        }
    }
    return ""
}
set on_chain {}
set chains 0
set bad {}
lassign $sync_stages first_stage
for {set index 0} {[[block] findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set net [[[block] findBTerm scan_in\[$index\]] getNet]
    set length 0
    set trees {}
    set last ""
    set previous ""
    set end ""
    while {[llength [set found [next_on_chain $net]]]} {
        lassign $found kind step
        if {$kind eq "port"} {
            set end $step
            break
        }
        if {[string match *__dlxtn_* [[$step getMaster] getName]]} {
            set previous ""
        } else {
            set tree [flop_tree $step]
            if {$previous ne "" && $previous ne $tree} { lappend bad "chain $index crosses from $previous to $tree with no latch" }
            set previous $tree
            dict set trees $tree 1
            dict set on_chain [$step getName] 1
            set last $step
            incr length
        }
        set net [[$step findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} { lappend bad "chain $index does not reach scan_out\[$index\]" }
    if {$last ne "" && [string match *.${first_stage}* [$last getName]]} { lappend bad "chain $index ends on [$last getName]" }
    puts [format "scan chain %d: %d flip-flops on %s" $index $length [join [dict keys $trees] ", "]]
    if {$length} { incr chains }
}
set missing 0
foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} { incr missing }
}
result chains [expr {$chains == $scan_chain_count && !$missing && ![llength $bad]}] \
    "$chains chains, $missing scan flip-flops on none [lrange $bad 0 2]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
