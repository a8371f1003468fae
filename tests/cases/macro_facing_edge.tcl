# The crystal map half at the west end turned so that its data edge faces the south die edge
set macro [[block] findInst u_comb.u_cmap0.u_macro]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$location
