source flow/settings.tcl
source flow/open.tcl

# DESIGN
read_kit
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_timing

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

set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set lanes [find_macros $lane_table_pattern]
set lower {}
foreach pattern $lower_row_patterns {
    set found [find_macros $pattern]
    if {[llength $found] != 1} { error "floorplan: $pattern names [llength $found] macros" }
    lappend lower [lindex $found 0]
}
if {[llength $lanes] != 3 || [llength $lanes] + [llength $lower] != [llength $macros]} {
    error "floorplan: [llength $macros] macros, of which [llength $lanes] lane tables and [llength $lower] in the lower row"
}
lassign $lower cmap0 cmap1 gain walk
lassign [macro_size $cmap0] cmap_width cmap_height
lassign [macro_size $gain] gain_width gain_height
lassign [macro_size [lindex $lanes 0]] table_width table_height

# SIZE
# The south row, its two address channels and the south gap set the width; both rows and the
# corridor set the height
set channel [expr {$site_width * ceil($address_channel / $site_width)}]
set core_width [expr {$site_width * ceil((2 * $cmap_width + 2 * $gain_width + 2 * $channel + $south_gap) / $site_width)}]
set core_height [expr {$row_height * round(($cmap_height + $table_height + $corridor_height) / $row_height)}]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $core_margin_x}]
set die_height [expr {$y1 + $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]
make_tracks
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# PLACES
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

# South row: flush south and at both ends, data edges north, address edges facing each other in
# pairs across their channels
place_at $cmap0 $x0 $y0 R180
set cmap1_x [expr {$x0 + $cmap_width + $channel}]
place_at $cmap1 $cmap1_x $y0 MX
set walk_x [expr {$x1 - $gain_width}]
place_at $walk $walk_x $y0 MX
set gain_x [snap_x [expr {$walk_x - $channel - $gain_width}]]
place_at $gain $gain_x $y0 R180
set south_gap_x0 [expr {$cmap1_x + $cmap_width}]
set south_gap_x1 $gain_x
if {$south_gap_x1 - $south_gap_x0 < $channel} { error "floorplan: south gap of [expr {$south_gap_x1 - $south_gap_x0}] um" }

# North row: on the macro grid just under the north edge (or the acquisition band), data edges
# south. Lanes 0 and 1 pair their address edges at the west end; lane 2 closes the north gap at the
# east end with its address edge facing the gap.
lassign $macro_top_grid grid_step grid_rest
set top [expr {$y1 - $acq_band_height}]
set top [expr {$grid_step * floor(($top - $grid_rest) / $grid_step) + $grid_rest}]
set upper_y [expr {$top - $table_height}]
lassign $lanes lane0 lane1 lane2
place_at $lane0 $x0 $upper_y MY
set lane1_x [expr {$x0 + $table_width + $channel}]
place_at $lane1 $lane1_x $upper_y R0
set lane2_x [expr {$x1 - $table_width}]
place_at $lane2 $lane2_x $upper_y R0
set north_gap_x0 [expr {$lane1_x + $table_width}]
set north_gap_x1 $lane2_x
set corridor_y0 [expr {$y0 + $cmap_height}]
set corridor_y1 $upper_y
if {$corridor_y1 - $corridor_y0 < 2 * $address_channel} { error "floorplan: corridor of [expr {$corridor_y1 - $corridor_y0}] um" }
puts [format "floorplan: corridor %.2f um, north gap %.2f um, south gap %.2f um" \
    [expr {$corridor_y1 - $corridor_y0}] [expr {$north_gap_x1 - $north_gap_x0}] [expr {$south_gap_x1 - $south_gap_x0}]]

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
soft_channel $lane0 $lane1

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# PINS
# Every port keeps its release 1.4 edge, its order along that edge, its layer and its size, read
# from 1.4's pin shapes (flow/pins_1.4.tcl). Pin centres stand on routing tracks, two tracks apart,
# and clock and reset pins keep more room from their neighbours.
source flow/pin_order.tcl
set release_edges [release_pin_edges]

proc pin_box {name layer box} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no port $name" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}[lmap value $box { dbu $value }]
    $bpin setPlacementStatus FIRM
}

# Track offsets and pitch of a layer in the direction along an edge
proc track_grid {layer along} {
    set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$along eq "x"} {
        return [list [microns [lindex [$grid getGridPatternX 0] 0]] [microns [lindex [$grid getGridPatternX 0] 2]]]
    }
    return [list [microns [lindex [$grid getGridPatternY 0] 0]] [microns [lindex [$grid getGridPatternY 0] 2]]]
}

# Pins of one edge in order, from low to high, as one stretch centred between from and to; each
# entry is name layer width depth
proc place_stretch {edge pins from to} {
    global pin_tracks spaced_pins spaced_pin_tracks die_width die_height
    set along [expr {$edge in {north south} ? "x" : "y"}]
    lassign [lrange [lindex $pins 0] 1 1] layer
    lassign [track_grid $layer $along] offset pitch
    set steps {}
    set previous ""
    foreach pin $pins {
        set name [lindex $pin 0]
        if {$previous ne ""} {
            lappend steps [expr {$name in $spaced_pins || $previous in $spaced_pins ? $spaced_pin_tracks : $pin_tracks}]
        }
        set previous $name
    }
    set span [expr {$pitch * [tcl::mathop::+ 0 {*}$steps]}]
    if {$span > $to - $from} { error "floorplan: [llength $pins] $edge pins need $span um, $from to $to gives [expr {$to - $from}]" }
    set track [expr {round((($from + $to - $span) / 2 - $offset) / $pitch)}]
    foreach pin $pins step [concat $steps 0] {
        lassign $pin name layer width depth
        set centre [expr {$offset + $track * $pitch}]
        set low [expr {$centre - $width / 2}]
        set high [expr {$centre + $width / 2}]
        switch $edge {
            north { pin_box $name $layer [list $low [expr {$die_height - $depth}] $high $die_height] }
            south { pin_box $name $layer [list $low 0 $high $depth] }
            east { pin_box $name $layer [list [expr {$die_width - $depth}] $low $die_width $high] }
        }
        incr track $step
    }
}

# North: five stretches, one in each fifth of the gap between the lane tables, or of the whole
# edge over an acquisition band
if {$acq_band_height > 0} {
    set north_from $x0
    set north_to $x1
} else {
    set north_from [expr {$north_gap_x0 + $macro_halo}]
    set north_to [expr {$north_gap_x1 - $macro_halo}]
}
set fifth [expr {($north_to - $north_from) / [llength $pins_north]}]
set stretch 0
foreach patterns $pins_north {
    set pins [lmap pin [dict get $release_edges north] {
        if {![pin_matches [lindex $pin 0] $patterns]} continue
        set pin
    }]
    set from [expr {$north_from + $stretch * $fifth}]
    place_stretch north $pins $from [expr {$from + $fifth}]
    incr stretch
}

# South: one stretch in the south gap
place_stretch south [dict get $release_edges south] [expr {$south_gap_x0 + $macro_halo}] [expr {$south_gap_x1 - $macro_halo}]

# East: one stretch where the corridor meets the east edge
place_stretch east [dict get $release_edges east] [expr {$corridor_y0 + $macro_halo}] [expr {$corridor_y1 - $macro_halo}]

save_stage 1_floorplan
