source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Signal wiring and cells, without fill; the grid straps would cover the whole die at this size
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/met5 Layers/via4} {
    lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE)
