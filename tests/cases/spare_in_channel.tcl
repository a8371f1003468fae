# A spare inverter moved into the middle of the first channel blockage, which the placement check
# must find
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} {
        set channel [$blockage getBBox]
        break
    }
}
set spare [[block] findInst spare_0_inv_0]
$spare setPlacementStatus PLACED
$spare setLocation [expr {([$channel xMin] + [$channel xMax]) / 2}] [expr {([$channel yMin] + [$channel yMax]) / 2}]
$spare setPlacementStatus FIRM
