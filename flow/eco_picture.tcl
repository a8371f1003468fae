source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# ECO CELLS
# Every cell that the ECO added is highlighted; at the size of the die a cell is under a pixel, so
# each also gets a marker ten microns across
set added {}
foreach path $::env(PICTURE_CELLS) {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "added"} { lappend added [lindex $line 1] }
    }
    close $file
}
set block [[[ord::get_db] getChip] getBlock]
set marked 0
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    gui::add_ruler [expr {$x - 5}] [expr {$y - 5}] [expr {$x + 5}] [expr {$y + 5}] "" "" 0
    incr marked
}
puts "picture: $marked ECO cells marked"

# Signal wiring and cells, without fill and grid
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/met5 Layers/via4 Rulers} {
    lappend hidden -display_option [list $control false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE)
