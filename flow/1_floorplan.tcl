source flow/settings.tcl
source flow/open.tcl

# DESIGN
read_kit
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_timing

# SIZE
# The outline was derived at RTL freeze from the synthesized area and stays fixed since
set core_width [lindex $core_size 0]
set core_height [lindex $core_size 1]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]] \
    -core_area [list $x0 $y0 $x1 $y1]
make_tracks

# MACROS
proc find_macros {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap_x {x} {
    global x0 site_width
    return [expr {$x0 + $site_width * round(($x - $x0) / $site_width)}]
}

# Orientations: R0 has port 0 (data, mask) on the south edge and its address on the west edge
proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

set lanes [find_macros $lane_table_pattern]
set lower {}
foreach pattern $lower_row_patterns {
    set found [find_macros $pattern]
    if {[llength $found] != 1} { error "floorplan: $pattern names [llength $found] macros" }
    lappend lower [lindex $found 0]
}
if {[llength $lanes] + [llength $lower] != [llength $macros]} {
    error "floorplan: [llength $macros] macros, of which [llength $lanes] lane tables and [llength $lower] in the lower row"
}
set channel [expr {$site_width * ceil($address_channel / $site_width)}]

# Lower row: flush south, data edge north, address edges facing each other in pairs
lassign $lower cmap0 cmap1 gain walk
lassign [macro_size $cmap0] cmap_width cmap_height
lassign [macro_size $gain] gain_width gain_height
place_at $cmap0 $x0 $y0 R180
set cmap1_x [expr {$x0 + $cmap_width + $channel}]
place_at $cmap1 $cmap1_x $y0 MX
set walk_x [expr {$x1 - $gain_width}]
place_at $walk $walk_x $y0 MX
set gain_x [snap_x [expr {$walk_x - $channel - $gain_width}]]
place_at $gain $gain_x $y0 R180
set window_x0 [expr {$cmap1_x + $cmap_width}]
set window_x1 $gain_x
if {$window_x1 - $window_x0 < $channel} { error "floorplan: central window of [expr {$window_x1 - $window_x0}] um" }

# Upper row: under the acquisition band, data edge south
lassign [macro_size [lindex $lanes 0]] table_width table_height
lassign $macro_top_grid grid_step grid_rest
set top [expr {$y1 - $acq_band_height}]
set top [expr {$grid_step * floor(($top - $grid_rest) / $grid_step) + $grid_rest}]
set upper_y [expr {$top - $table_height}]
set west_count [expr {([llength $lanes] + 1) / 2}]
set west [lrange $lanes 0 [expr {$west_count - 1}]]
set east [lrange $lanes $west_count end]
place_at [lindex $west 0] $x0 $upper_y MY
if {[llength $west] == 2} {
    place_at [lindex $west 1] [expr {$x0 + $table_width + $channel}] $upper_y R0
}
if {[llength $east] == 1} {
    place_at [lindex $east 0] $gain_x $upper_y R0
} elseif {[llength $east] == 2} {
    place_at [lindex $east 1] [expr {$x1 - $table_width}] $upper_y R0
    place_at [lindex $east 0] [snap_x [expr {$x1 - 2 * $table_width - $channel}]] $upper_y MY
}
set corridor_y0 [expr {$y0 + $cmap_height}]
set corridor_y1 $upper_y
if {$corridor_y1 - $corridor_y0 < 2 * $address_channel} { error "floorplan: corridor of [expr {$corridor_y1 - $corridor_y0}] um" }

# BLOCKAGES
set core [[block] getCoreArea]
proc clip {value low high} { expr {max($low, min($high, $value))} }
foreach inst $macros {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create [block] \
        [clip [expr {[$box xMin] - $halo}] [$core xMin] [$core xMax]] \
        [clip [expr {[$box yMin] - $halo}] [$core yMin] [$core yMax]] \
        [clip [expr {[$box xMax] + $halo}] [$core xMin] [$core xMax]] \
        [clip [expr {[$box yMax] + $halo}] [$core yMin] [$core yMax]]
}

# Channels between the paired address edges stay free of logic in global placement
proc soft_channel {left right} {
    global macro_halo
    set a [$left getBBox]
    set b [$right getBBox]
    set halo [dbu $macro_halo]
    set blockage [odb::dbBlockage_create [block] [expr {[$a xMax] + $halo}] [$a yMin] [expr {[$b xMin] - $halo}] [$a yMax]]
    $blockage setSoft
}
soft_channel $cmap0 $cmap1
soft_channel $gain $walk
if {[llength $west] == 2} { soft_channel {*}$west }
if {[llength $east] == 2} { soft_channel {*}$east }

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# PINS
# The pins stand where releases 1.1 and 1.2 have them, so that the top sees the same abstract; the
# edge stretches of the port table placed them first. Each shape is drawn as it is, since a centre
# and size would round half a database unit.
proc pin_box {name layer box} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no port $name" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}[lmap value $box { dbu $value }]
    $bpin setPlacementStatus FIRM
}
source flow/pins.tcl

save_stage 1_floorplan
