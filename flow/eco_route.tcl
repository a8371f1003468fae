source flow/settings.tcl
source flow/open.tcl

# The changed nets of a metal fix, routed apart from the layout: the stage writes its edited DEF and
# the list of nets, and splices the routed nets back
set eco_dir $::env(ECO_BUILD)
set stage $::env(ECO_ROUTE_STAGE)

read_kit
read_def $eco_dir/${stage}_edits.def

set list [open $eco_dir/${stage}_touched.txt]
set touched {}
foreach name [split [string trim [read $list]] \n] { dict set touched $name 1 }
close $list

# The splice takes metal fill from the edited layout and clears it from the new wires
foreach fill [[block] getFills] { odb::dbFill_destroy $fill }

# HELD NETS
# Every net that keeps its wiring becomes special, each of its shapes a special wire, which the
# router takes as fixed metal. Neither wire type FIXED nor dont_touch keeps it from moving them.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "$stage: [dict size $touched] nets to route, $held nets held as special wires"
dict for {name value} $touched {
    if {[[block] findNet $name] eq "NULL"} { error "$stage: touched net $name is not in the layout" }
}

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file mkdir $eco_dir/reports
global_route -congestion_report_file $eco_dir/reports/${stage}_route_congestion.rpt
set_thread_count $route_threads
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
# Antennas are cured by metal bridges alone, since no diode or load gate may be added
detailed_route -output_drc $eco_dir/reports/${stage}_route_drc.rpt -bridge_antennas {*}$route_args
run_hooks route_finish

# ANTENNAS
set violations [check_antennas -report_file $eco_dir/reports/${stage}_route_antenna.rpt]
puts "$stage: $violations nets over the antenna ratio"

# Held nets leave their shapes behind, since only the routed nets go back into the layout
foreach net [[block] getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { odb::dbNet_destroySWires $net }
}
write_def $eco_dir/${stage}_route.def
set list [open $eco_dir/${stage}_routed.txt w]
puts $list [join [dict keys $touched] \n]
close $list
