# Two neighbouring hit pins of quad 1 trade places on the north edge
set moves {}
foreach name {{hit1_fine[2]} {hit1_fine[3]}} {
    set bterm [[block] findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    lappend moves [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
}
lassign $moves first second
foreach pin [list $first $second] place [list $second $first] {
    set bpin [odb::dbBPin_create [lindex $pin 0]]
    odb::dbBox_create $bpin [lindex $pin 1] {*}[lrange $place 2 5]
    $bpin setPlacementStatus FIRM
}
