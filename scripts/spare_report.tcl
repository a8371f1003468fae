source flow/settings.tcl
source flow/open.tcl
source flow/scan.tcl

# LIMITS
set group_range {45 60}
set area_limit 7884.0 ;# um2, 60 groups of 131.4 um2
set reach_limit 150.0 ;# um from a logic cell to the nearest spare of each kind
set spare_domains {acq_clk core_clk link_clk apb_clk}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(SPARE_DEF)
if {[info exists ::env(SPARE_CASE)]} { source $::env(SPARE_CASE) }

set failures 0
proc result {name ok text} {
    global failures
    if {!$ok} { incr failures }
    puts [string trimright [format "%-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CLOCK TREES
# Cells reached from a clock port through buffers, inverters, clock muxes and clock gates carry
# clocks alone, and a metal fix never changes them
set clock_cells {}
set clock_nets {}
foreach port {acq_clk core_clk link_clk apb_clk test_clk} {
    set bterm [[block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend clock_nets [$bterm getNet] }
}
while {[llength $clock_nets]} {
    set net [lindex $clock_nets end]
    set clock_nets [lrange $clock_nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_cells [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {![regexp {__(buf|clkbuf|clkinv|inv|clkdlybuf\w*|dlygate\w*|mux2|sdlclkp)_\d+$} $master]} continue
        if {[string match *__mux2_* $master] && $pin ni {A0 A1}} continue
        if {[string match *__sdlclkp_* $master] && $pin ne "CLK"} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend clock_nets [$output getNet] }
        }
    }
}

# CHANNELS
set channels {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside_channel {inst} {
    global channels
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# CELLS
# Spares by name, logic cells, flip-flops and macros in one pass. Logic cells in a channel, where no
# spare may sit, are held apart and reported alone.
set cell_of {}
set kind_order {}
foreach {kind cell count} $spare_kinds {
    dict set cell_of $kind $cell
    lappend kind_order $kind
}
set spares {}
set unknown {}
set logic {}
set channel_logic {}
set flops {}
set macros {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind number]} {
        if {![dict exists $cell_of $kind]} {
            lappend unknown $name
            continue
        }
        lappend spares [list $group [lsearch -exact $kind_order $kind] $number $inst $kind]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" ||
        [regexp {__(tapvpwrvgnd|conb|diode|fill|decap|fakediode)_\d+$} [$master getName]]} continue
    if {[is_scan_flop $inst]} { lappend flops $inst }
    if {[dict exists $clock_cells $name]} continue
    if {[inside_channel $inst]} {
        lappend channel_logic $name {*}[centre $inst]
    } else {
        lappend logic $name {*}[centre $inst]
    }
}
set spares [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $spares]]]
set by_kind {}
set members {}
set spare_of {}
foreach spare $spares {
    lassign $spare group order number inst kind
    dict lappend by_kind $kind $inst
    dict set members $group $kind $number $inst
    dict set spare_of [$inst getName] [list $inst $group $kind]
}
puts [format "spare report: %d spares, %d logic cells and %d more in channels, %d clock tree cells, %d flip-flops, %d macros" \
    [llength $spares] [expr {[llength $logic] / 3}] [expr {[llength $channel_logic] / 3}] [dict size $clock_cells] \
    [llength $flops] [llength $macros]]

# METAL FIX
# SPARE_USED names a metal fix: its spare lines give the spares that it takes, its connect lines
# the net that each pin of a cell ends on
set used {}
set connects {}
set patch_faults {}
set patch_given [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]
if {$patch_given} {
    if {[catch {open $::env(SPARE_USED)} patch]} {
        lappend patch_faults "cannot read $::env(SPARE_USED)"
    } else {
        set number 0
        while {[gets $patch line] >= 0} {
            incr number
            set fields [regexp -all -inline {\S+} $line]
            if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
            lassign $fields type name
            if {$type eq "spare" && [llength $fields] == 5} {
                if {[dict exists $used $name]} { lappend patch_faults "$name listed twice" }
                dict set used $name [lrange $fields 2 4]
            } elseif {$type eq "connect" && [llength $fields] == 5} {
                lassign [lrange $fields 2 4] pin from to
                if {[dict exists $connects $name $pin]} { lappend patch_faults "$name $pin connected twice" }
                dict set connects $name $pin $to
            } else {
                lappend patch_faults "line $number not understood"
            }
        }
        close $patch
    }
}

# Spares that the fix takes no longer count for the reach
set left_by_kind {}
foreach spare $spares {
    set inst [lindex $spare 3]
    if {![dict exists $used [$inst getName]]} { dict lappend left_by_kind [lindex $spare 4] $inst }
}

# SCAN CHAINS
# Buffers and inverter pairs from repair sit on some chain nets, so a search through them finds
# the next scan input, lockup latch or scan_out port
proc is_repeater {inst} {
    regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]
}
proc next_on_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match $::scan_lockup_cell [[$inst getMaster] getName]])} {
                return [list cell $inst]
            }
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
            }
        }
    }
    return ""
}
set chain_faults {}
set chain_count 0
set visits {}
for {set index 0} {[set port [[block] findBTerm scan_in\[$index\]]] ne "NULL"} {incr index} {
    incr chain_count
    set net [$port getNet]
    set position 0
    set end ""
    set last "the port"
    set seen {}
    while {$net ne "NULL" && [llength [set found [next_on_chain $net]]]} {
        lassign $found type step
        if {$type eq "port"} {
            set end $step
            break
        }
        if {[dict exists $seen $step]} {
            lappend chain_faults "chain $index loops at [$step getName]"
            break
        }
        dict set seen $step 1
        set last [$step getName]
        if {![string match $scan_lockup_cell [[$step getMaster] getName]]} {
            incr position
            dict lappend visits [$step getName] [list $index $position]
        }
        set net [[$step findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at [expr {$end eq {} ? {no port} : $end}] after $last" }
}

# CLOCKS
# The functional clock port behind each spare flop's clock pin
set domain_of {}
set clock_faults {}
foreach kind {dfr dfx} {
    if {![dict exists $by_kind $kind]} continue
    foreach inst [dict get $by_kind $kind] {
        set name [$inst getName]
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL"} {
            lappend clock_faults "$name has no clock"
            continue
        }
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(clkbuf|clkinv|buf)_\d+$} [[[$driver getInst] getMaster] getName]]} {
            lappend clock_faults "$name clocked by [expr {$driver eq {NULL} ? {no cell} : [[$driver getInst] getName]}]"
        }
        if {[catch { flop_tree $inst } tree]} {
            lappend clock_faults "$name: $tree"
            continue
        }
        dict set domain_of $name $tree
        if {$tree ni $spare_domains} { lappend clock_faults "$name on $tree" }
    }
}

# TABLE
set report [open $::env(SPARE_REPORT) w]
puts $report [format "%-18s %-6s %-26s %9s %9s %5s  %-9s %5s %8s  %s" spare kind cell "x (um)" "y (um)" group domain chain position function]
foreach spare $spares {
    lassign $spare group order number inst kind
    set name [$inst getName]
    lassign [centre $inst] x y
    set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "-"}]
    set chain -
    set position -
    if {[dict exists $visits $name]} { lassign [lindex [dict get $visits $name] 0] chain position }
    set function [expr {[dict exists $used $name] ? [lindex [dict get $used $name] 2] : "-"}]
    puts $report [format "%-18s %-6s %-26s %9.2f %9.2f %5d  %-9s %5s %8s  %s" \
        $name $kind [[$inst getMaster] getName] $x $y $group $domain $chain $position $function]
}
close $report

# GROUPS AND KINDS
set group_count [dict size $members]
lassign $group_range least most
result groups [expr {$group_count >= $least && $group_count <= $most}] "$group_count groups (limits $least to $most)"
set incomplete {}
set totals {}
set area 0.0
foreach spare $spares {
    set inst [lindex $spare 3]
    set master [$inst getMaster]
    if {[$master getName] ne [dict get $cell_of [lindex $spare 4]]} { lappend incomplete "[$inst getName] is [$master getName]" }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach {kind cell count} $spare_kinds {
    set total 0
    dict for {group cells} $members {
        set present [expr {[dict exists $cells $kind] ? [dict size [dict get $cells $kind]] : 0}]
        if {$present != $count} { lappend incomplete "group $group has $present $kind" }
        incr total $present
    }
    lappend totals "$kind $total"
}
foreach name $unknown { lappend incomplete "$name of no known kind" }
result kinds [expr {$group_count && ![llength $incomplete]}] \
    "[join $totals {, }]; [llength $incomplete] faults [lrange $incomplete 0 2]"
result area [expr {$group_count && $area <= $area_limit}] [format "%.1f um2 of spare cells (limit %.0f)" $area $area_limit]

# DISTANCE
# Spares are binned on a grid as wide as the limit. A spare found within one pitch in the cell's
# own or a neighbouring bin is the nearest, since any other lies at least a pitch away; else every
# spare of the kind is searched.
proc farthest {logic insts pitch} {
    set points {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend points [list $x $y [$inst getName]]
        lappend bins([expr {int($x / $pitch)}],[expr {int($y / $pitch)}]) [list $x $y [$inst getName]]
    }
    set worst -1.0
    set worst_cell ""
    set worst_spare ""
    set beyond 0
    foreach {name x y} $logic {
        set i [expr {int($x / $pitch)}]
        set j [expr {int($y / $pitch)}]
        set best inf
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set key [expr {$i + $di}],[expr {$j + $dj}]
                if {![info exists bins($key)]} continue
                foreach point $bins($key) {
                    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest [lindex $point 2]
                    }
                }
            }
        }
        if {$best > $pitch} {
            incr beyond
            foreach point $points {
                set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest [lindex $point 2]
                }
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [list $name $x $y]
            set worst_spare $nearest
        }
    }
    list $worst $worst_cell $worst_spare $beyond
}
foreach kind $kind_order {
    if {![dict exists $left_by_kind $kind] || ![llength $logic]} {
        result distance 0 "$kind: no spare of this kind, or no logic cell"
        continue
    }
    lassign [farthest $logic [dict get $left_by_kind $kind] $reach_limit] worst cell nearest beyond
    lassign $cell name x y
    result distance [expr {$worst <= $reach_limit}] [format "%-6s %6.1f um (limit %.0f) from %s at (%.1f, %.1f) to %s, %d cells beyond" \
        $kind $worst $reach_limit $name $x $y $nearest $beyond]
}
# Channel cells are repair buffers on the SRAM address nets, which leave the macros into the
# channels; they are listed, not held to the limit
if {[llength $channel_logic]} {
    set worst 0.0
    foreach kind $kind_order {
        if {![dict exists $left_by_kind $kind]} continue
        lassign [farthest $channel_logic [dict get $left_by_kind $kind] $reach_limit] distance cell
        if {$distance > $worst} { lassign [list $distance $cell] worst worst_cell }
    }
    lassign $worst_cell name x y
    puts [format "%-12s NOTE  %d logic cells in the channels, up to %.1f um from a spare (%s at (%.1f, %.1f))" \
        in-channels [expr {[llength $channel_logic] / 3}] $worst $name $x $y]
}

# TIES AND OUTPUTS
# Every gate input and flop D and RESET_B on its own group's tie net of the right level; no gate
# output drives anything, and a flop's Q only the scan chain
proc chain_only {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} { return 0 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match $::scan_lockup_cell $master]) || [regexp {__diode_\d+$} $master]} continue
            if {![is_repeater $inst]} { return 0 }
            foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
        }
    }
    return 1
}

# Each signal pin of a spare with the fault that it shows against an untouched spare, or none
proc pin_states {inst group kind} {
    global spare_high_pins
    set high_pins [expr {[dict exists $spare_high_pins $kind] ? [dict get $spare_high_pins $kind] : {}}]
    set flop [expr {$kind in {dfr dfx}}]
    set states {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            set fault ""
            if {$net ne "NULL" && ($flop ? ![chain_only $net] : [llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set fault "[$inst getName] $pin"
            }
            lappend states [list $pin out $fault]
            continue
        }
        if {![$iterm isInputSignal] || $flop && $pin in {CLK SCE SCD}} continue
        set tie spare_${group}_[expr {$pin in $high_pins ? "high" : "low"}]
        set fault [expr {$net eq "NULL" || [$net getName] ne $tie ? "[$inst getName] $pin not on $tie" : ""}]
        lappend states [list $pin in $fault]
    }
    return $states
}

set tie_faults {}
set output_faults {}
set inputs 0
set gates 0
set used_states {}
set changed {}
lassign $tie_cell tie_master high_pin low_pin
dict for {group cells} $members {
    set levels [dict create high spare_${group}_high low spare_${group}_low]
    if {![dict exists $cells tie]} {
        lappend tie_faults "group $group has no tie cell"
        continue
    }
    set tie [lindex [dict values [dict get $cells tie]] 0]
    foreach {level pin} [list high $high_pin low $low_pin] {
        set net [[$tie findITerm $pin] getNet]
        set drivers 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
        }
        if {$net eq "NULL" || [$net getName] ne [dict get $levels $level] || $drivers != 1 || [llength [$net getBTerms]]} {
            lappend tie_faults "[$tie getName] $pin is not the one driver of [dict get $levels $level]"
        }
    }
    dict for {kind numbered} $cells {
        if {$kind eq "tie"} continue
        dict for {number inst} $numbered {
            set name [$inst getName]
            set states [pin_states $inst $group $kind]
            if {[dict exists $used $name]} {
                dict set used_states $name $states
                continue
            }
            if {$kind ni {dfr dfx}} { incr gates }
            foreach state $states {
                lassign $state pin direction fault
                if {$direction eq "in"} { incr inputs }
                if {$fault eq ""} continue
                if {$direction eq "in"} {
                    lappend tie_faults $fault
                } else {
                    lappend output_faults $fault
                }
                dict set changed $name 1
            }
        }
    }
}
set left_out [expr {[dict size $used] ? ", [dict size $used] spares in use left out" : ""}]
result ties [expr {$inputs && ![llength $tie_faults]}] "$inputs inputs held by the tie cells of $group_count groups$left_out, [llength $tie_faults] faults [lrange $tie_faults 0 2]"
result outputs [expr {$gates && ![llength $output_faults]}] "$gates gates$left_out, [llength $output_faults] with an output in use [lrange $output_faults 0 2]"

# SPARES IN USE
# A spare that the fix takes must sit on the fix's net at every pin that the fix connects, and
# keep its ties elsewhere. A flop's Q may drive the fix as well as its chain, which the chain
# check follows. Cells of the design that the fix connects must sit on their new nets too.
proc find_cell {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { set inst [[block] findInst [string map {\[ \\[ \] \\]} $name]] }
    return $inst
}
proc plain {name} { string map {\\ ""} $name }

if {$patch_given} {
    set fix_faults $patch_faults
    set groups_of {}
    dict for {name entry} $used {
        lassign $entry group kind function
        if {![dict exists $spare_of $name]} {
            lappend fix_faults "$name is no spare of the layout"
            continue
        }
        lassign [dict get $spare_of $name] inst real_group real_kind
        if {$group ne $real_group || $kind ne $real_kind} { lappend fix_faults "$name listed as $kind of group $group" }
        dict lappend groups_of $real_kind $real_group
        if {![dict exists $connects $name]} {
            lappend fix_faults "$name never connected"
            continue
        }
        foreach state [dict get $used_states $name] {
            lassign $state pin direction fault
            if {[dict exists $connects $name $pin] || $fault eq "" || $direction eq "out" && $real_kind in {dfr dfx}} continue
            lappend fix_faults "$fault, which the fix leaves alone"
        }
    }
    set made 0
    set total 0
    dict for {name pins} $connects {
        incr total [dict size $pins]
        set inst [find_cell $name]
        if {$inst eq "NULL"} {
            lappend fix_faults "$name not in the layout"
            continue
        }
        if {[dict exists $spare_of [$inst getName]] && ![dict exists $used $name]} { lappend fix_faults "$name connected but not listed" }
        dict for {pin to} $pins {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || [plain [$net getName]] ne [plain $to]} {
                lappend fix_faults "$name $pin on [expr {$net eq {NULL} ? {no net} : [plain [$net getName]]}], not $to"
            } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend fix_faults "$name $pin drives nothing on $to"
            } else {
                incr made
            }
        }
    }
    set taken [lmap kind $kind_order {
        if {![dict exists $groups_of $kind]} continue
        set groups [lsort -integer [dict get $groups_of $kind]]
        format "%s %d (%s)" $kind [llength $groups] [join $groups " "]
    }]
    set others [lsort -dictionary [dict keys $changed]]
    set text "[dict size $used] spares taken by the fix, by kind (groups): [expr {[llength $taken] ? [join $taken {, }] : "none"}]; $made of $total connections made"
    append text ", [llength $fix_faults] faults [lrange $fix_faults 0 2]"
    set text "[string trimright $text], [llength $others] spares changed but not listed [lrange $others 0 2]"
    result used [expr {[dict size $used] && $made == $total && ![llength $fix_faults] && ![llength $others]}] $text
}

# FLOPS
# Scan enable through buffers and inverter pairs to the port; clock from a leaf cell of a
# functional domain; each flop in exactly one chain
set enable_faults {}
set flop_count 0
foreach kind {dfr dfx} {
    if {![dict exists $by_kind $kind]} continue
    foreach inst [dict get $by_kind $kind] {
        incr flop_count
        set net [[$inst findITerm SCE] getNet]
        set inverted 0
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$} [[[$driver getInst] getMaster] getName] -> type]} {
                set net NULL
                break
            }
            if {$type in {inv clkinv bufinv}} { set inverted [expr {!$inverted}] }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inverted} {
            lappend enable_faults [$inst getName]
        }
        set chains [expr {[dict exists $visits [$inst getName]] ? [llength [dict get $visits [$inst getName]]] : 0}]
        if {$chains != 1} { lappend chain_faults "[$inst getName] in $chains chains" }
    }
}
result scan-enable [expr {$flop_count && ![llength $enable_faults]}] \
    "$flop_count flops, [llength $enable_faults] with SCE not on scan_en [lrange $enable_faults 0 2]"
set counts {}
dict for {name tree} $domain_of { dict incr counts $tree }
result clocks [expr {$flop_count && ![llength $clock_faults]}] \
    "flops by domain: [expr {[dict size $counts] ? $counts : {none}}]; [llength $clock_faults] faults [lrange $clock_faults 0 2]"
result chains [expr {$chain_count == $scan_chain_count && $flop_count && ![llength $chain_faults]}] \
    "$chain_count chains to scan_out, $flop_count spare flops, [llength $chain_faults] faults [lrange $chain_faults 0 2]"

# PLACEMENT
# No spare box overlaps a channel blockage or a macro grown by its halo
set halo [dbu $macro_halo]
set halos [lmap macro $macros {
    set box [$macro getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set in_channel {}
set in_halo {}
set loose {}
foreach spare $spares {
    set inst [lindex $spare 3]
    set box [$inst getBBox]
    foreach {found regions} [list in_channel $channels in_halo $halos] {
        foreach region $regions {
            lassign $region x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend $found [$inst getName]
                break
            }
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose [$inst getName] }
}
result channels [expr {[llength $channels] && ![llength $in_channel]}] \
    "[llength $in_channel] of [llength $spares] spares in the [llength $channels] channel blockages [lrange $in_channel 0 2]"
result halos [expr {[llength $macros] && ![llength $in_halo]}] \
    "[llength $in_halo] of [llength $spares] spares within $macro_halo um of the [llength $macros] macros [lrange $in_halo 0 2]"
result fixed [expr {[llength $spares] && ![llength $loose]}] "[llength $loose] of [llength $spares] spares not fixed in place [lrange $loose 0 2]"

# NEIGHBOUR DOMAINS
# A group is clocked like most of its nearest flip-flops, counted from its centre. A domain that
# wins no group takes the group nearest the centre of its own flip-flops, whose nearest ones may
# all belong to another domain.
set neighbours [lmap inst $flops {
    if {[catch { flop_tree $inst } tree]} { set tree none }
    list {*}[centre $inst] $tree
}]
foreach flop $neighbours {
    lassign $flop x y tree
    if {![info exists weight($tree)]} { lassign {0 0.0 0.0} weight($tree) sum_x($tree) sum_y($tree) }
    incr weight($tree)
    set sum_x($tree) [expr {$sum_x($tree) + $x}]
    set sum_y($tree) [expr {$sum_y($tree) + $y}]
}
set matching 0
set places {}
set won {}
set strangers {}
dict for {group cells} $members {
    set names {}
    foreach kind {dfr dfx} {
        if {[dict exists $cells $kind]} { foreach inst [dict values [dict get $cells $kind]] { lappend names [$inst getName] } }
    }
    set trees [lsort -unique [lmap name $names { if {[dict exists $domain_of $name]} { dict get $domain_of $name } else continue }]]
    if {![llength $trees]} continue
    set xs {}
    set ys {}
    dict for {kind numbered} $cells {
        foreach inst [dict values $numbered] {
            lassign [centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set gx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set gy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    dict set places $group [list $gx $gy]
    set near [lsort -real -index 0 [lmap flop $neighbours {
        lassign $flop fx fy tree
        list [expr {hypot($fx - $gx, $fy - $gy)}] $tree
    }]]
    set votes {}
    foreach entry [lrange $near 0 [expr {$spare_domain_flops - 1}]] { dict incr votes [lindex $entry 1] }
    if {![dict size $votes]} {
        lappend strangers [list $group none]
        continue
    }
    set most [tcl::mathfunc::max {*}[dict values $votes]]
    dict for {tree count} $votes { if {$count == $most} { dict set won $tree 1 } }
    if {[llength $trees] == 1 && [dict exists $votes $trees] && [dict get $votes $trees] == $most} { incr matching }
    foreach tree $trees {
        if {![dict exists $votes $tree]} { lappend strangers [list $group $tree] }
    }
}
set taken {}
set foreign {}
foreach stranger $strangers {
    lassign $stranger group tree
    set nearest ""
    if {![dict exists $won $tree] && [info exists weight($tree)]} {
        set cx [expr {$sum_x($tree) / $weight($tree)}]
        set cy [expr {$sum_y($tree) / $weight($tree)}]
        set best inf
        dict for {other place} $places {
            set distance [expr {hypot([lindex $place 0] - $cx, [lindex $place 1] - $cy)}]
            if {$distance < $best} {
                set best $distance
                set nearest $other
            }
        }
    }
    if {$nearest eq $group} {
        lappend taken "group $group on $tree"
    } else {
        lappend foreign "group $group on $tree"
    }
}
result domains [expr {[dict size $places] && ![llength $foreign]}] \
    "$matching of [dict size $places] groups clocked like most of their $spare_domain_flops nearest flops, [llength $taken] taken by a domain that wins none [expr {[llength $taken] ? "([join $taken {, }])" : ""}], [llength $foreign] in a domain that none of them has [lrange $foreign 0 2]"

puts "spare report: table in $::env(SPARE_REPORT)"
if {$failures} {
    puts "spare report: $failures failed"
    exit 1
}
puts "spare report: all passed"
