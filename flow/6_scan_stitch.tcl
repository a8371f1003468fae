source flow/settings.tcl
source flow/open.tcl
source flow/scan.tcl

open_stage 5_spares 0

# UNITS
# The stages of a synchronizer stay together, first stage first, so that its first stage feeds
# only the second and never ends a chain
set flops [lmap inst [[block] getInsts] { if {[is_scan_flop $inst]} { set inst } else continue }]
lassign $sync_stages first_stage
set by_base {}
foreach inst $flops { dict set by_base [lindex [split [$inst getName] \$] 0] $inst }
set grouped {}
set units {}
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $grouped $name]} continue
    set unit [list $inst]
    if {[string match *.${first_stage}* $name]} {
        set base [lindex [split $name \$] 0]
        foreach stage [lrange $sync_stages 1 end] {
            set next [string map [list .$first_stage .$stage] $base]
            if {[dict exists $by_base $next]} { lappend unit [dict get $by_base $next] }
        }
    }
    foreach member $unit { dict set grouped [$member getName] 1 }
    lappend units $unit
}

# ORDER
# Each tree's units run in a serpentine over strips of the die, then split into its chains
set strip [dbu $scan_strip_height]
set by_tree {}
foreach unit $units {
    set head [lindex $unit 0]
    lassign [$head getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend by_tree [flop_tree $head] [list $row $key $unit]
}
set chains {}
foreach tree $scan_chain_trees { lappend chains {} }
set spare_trees {}
dict for {tree entries} $by_tree {
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }]
    set slots [lsearch -all -exact $scan_chain_trees $tree]
    if {![llength $slots]} {
        lappend spare_trees $tree $ordered
        continue
    }
    set total 0
    foreach unit $ordered { incr total [llength $unit] }
    set share [expr {double($total) / [llength $slots]}]
    set count 0
    foreach unit $ordered {
        set slot [lindex $slots [expr {min([llength $slots] - 1, int($count / $share))}]]
        lset chains $slot [concat [lindex $chains $slot] [list $unit]]
        incr count [llength $unit]
    }
}
# A tree with no chain of its own joins the shortest chain behind a lockup latch
foreach {tree ordered} $spare_trees {
    set lengths [lmap chain $chains { llength [concat {*}$chain] }]
    set slot [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    lset chains $slot [concat [lindex $chains $slot] $ordered]
}

# STITCH
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# A chain never ends on a synchronizer's first stage nor on a register that drives a port
proc fit_to_end {unit} {
    global first_stage
    set last [lindex $unit end]
    expr {![string match *.${first_stage}* [$last getName]] && ![llength [[[$last findITerm Q] getNet] getBTerms]]}
}

set latch_master [[ord::get_db] findMaster $scan_lockup_cell]
set lockups 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain_units [lindex $chains $index]
    if {![llength $chain_units]} { error "scan: chain $index on [lindex $scan_chain_trees $index] has no flip-flops" }
    for {set at [expr {[llength $chain_units] - 1}]} {$at >= 0 && ![fit_to_end [lindex $chain_units $at]]} {incr at -1} {}
    if {$at < 0} { error "scan: chain $index has no register to end on" }
    set chain_units [concat [lreplace $chain_units $at $at] [list [lindex $chain_units $at]]]
    set chain [concat {*}$chain_units]

    set source [port_net scan_in\[$index\]]
    set previous ""
    foreach inst $chain {
        if {$previous ne "" && [flop_tree $previous] ne [flop_tree $inst]} {
            set latch [odb::dbInst_create [block] $latch_master scan_lockup_${index}_$lockups]
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create [block] scan_lockup_${index}_${lockups}_q]
            [$latch findITerm Q] connect $source
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        set previous $inst
    }

    set out [[block] findBTerm scan_out\[$index\]]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL"} { remove_dangling $tied }
    $out connect $source
    puts "scan: chain $index on [lindex $scan_chain_trees $index], [llength $chain] flip-flops"
}
puts "scan: [llength $flops] flip-flops in [llength $chains] chains, $lockups lockup latches"

save_stage 6_scan_stitch
