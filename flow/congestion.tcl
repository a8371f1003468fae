source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# A global route on the placed DEF, only to see where the wires crowd
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose

set hidden {}
foreach control {Layers/met1 Layers/via Layers/met2 Layers/via2 Layers/met3 Layers/via3 Layers/met4 Layers/via4 Layers/met5} {
    lappend hidden -display_option [list $control false]
}
save_image -width 1600 {*}$hidden -display_option {Heat\ Maps/Routing\ Congestion true} $::env(PICTURE)
