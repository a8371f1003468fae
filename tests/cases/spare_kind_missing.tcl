# Every xnor2 spare within 400 um of the core centre removed, so that logic cells there are left
# more than 150 um from the nearest one
set core [[block] getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [[block] getInsts] {
    if {![regexp {^spare_\d+_xnor2_\d+$} [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {hypot($x - $centre_x, $y - $centre_y) <= [dbu 400.0]} { odb::dbInst_destroy $inst }
}
