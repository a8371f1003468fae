source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros only: the grid straps, rails and pins hide the placement at this size
set hidden {}
foreach control {Layers/met1 Layers/via Layers/met2 Layers/via2 Layers/met3 Layers/via3 Layers/met4 Layers/via4 Layers/met5} {
    lappend hidden -display_option [list $control false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE)
