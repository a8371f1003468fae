# The input of spare_5_inv_0, in a group that the fix leaves alone, taken off its tie and put on the
# data net of the first register of the design, which the check of the spares in use must find
foreach inst [[block] getInsts] {
    set data [$inst findITerm D]
    if {[string match spare_* [$inst getName]] || $data eq "NULL" || [$data getNet] eq "NULL"} continue
    set net [$data getNet]
    break
}
set input [[[block] findInst spare_5_inv_0] findITerm A]
$input disconnect
$input connect $net
