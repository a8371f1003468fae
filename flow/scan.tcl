# CLOCK TREES
# A flip-flop belongs to the functional clock port that its clock pin traces back to, through
# buffers, inverters, clock gates and the functional input of each clock mux
proc clock_tree {net} {
    global tree_of_net clock_mux_cell
    set start $net
    set inverted 0
    while {1} {
        if {[info exists tree_of_net($net)]} { return $tree_of_net($net) }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set tree [[lindex $bterms 0] getName][expr {$inverted ? "_fall" : ""}]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan: clock net [$start getName] has no driver" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *__clkinv* $master] || [string match *__inv_* $master]} { set inverted [expr {!$inverted}] }
        if {[string match $clock_mux_cell $master]} {
            set input A0
        } elseif {[$cell findITerm CLK] ne "NULL"} {
            set input CLK
        } else {
            set input A
        }
        set net [[$cell findITerm $input] getNet]
    }
    set tree_of_net($start) $tree
    return $tree
}

proc flop_tree {inst} {
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    if {[regexp {__s\w*n_\d+$} [[$inst getMaster] getName]]} { append tree _fall }
    return $tree
}

proc is_scan_flop {inst} {
    global scan_map
    expr {[regexp {^(.*)_\d+$} [[$inst getMaster] getName] -> family] && $family in [dict values $scan_map]}
}
