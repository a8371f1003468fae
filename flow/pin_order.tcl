# Release 1.4's signal pins by edge, each edge's pins in order from west to east or south to north,
# each entry {name layer width depth}: its size along the edge and into the die
proc release_pin_edges {} {
    set reader [interp create]
    $reader eval {
        set shapes {}
        proc pin_box {name layer box} { lappend ::shapes [list $name $layer {*}$box] }
        source flow/pins_1.4.tcl
    }
    set shapes [$reader eval { set shapes }]
    interp delete $reader

    set die_x1 [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 4 }]]
    set die_y1 [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 5 }]]
    set edges [dict create north {} south {} east {} west {}]
    foreach shape $shapes {
        lassign $shape name layer bx0 by0 bx1 by1
        if {$by0 == 0} {
            dict lappend edges south [list $bx0 $name $layer [expr {$bx1 - $bx0}] [expr {$by1 - $by0}]]
        } elseif {$by1 == $die_y1} {
            dict lappend edges north [list $bx0 $name $layer [expr {$bx1 - $bx0}] [expr {$by1 - $by0}]]
        } elseif {$bx0 == 0} {
            dict lappend edges west [list $by0 $name $layer [expr {$by1 - $by0}] [expr {$bx1 - $bx0}]]
        } elseif {$bx1 == $die_x1} {
            dict lappend edges east [list $by0 $name $layer [expr {$by1 - $by0}] [expr {$bx1 - $bx0}]]
        } else {
            error "pin order: $name of release 1.4 lies on no edge"
        }
    }
    dict for {edge pins} $edges {
        dict set edges $edge [lmap pin [lsort -real -index 0 $pins] { lrange $pin 1 end }]
    }
    return $edges
}

proc pin_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
