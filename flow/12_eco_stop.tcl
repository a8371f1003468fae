source flow/settings.tcl
source flow/open.tcl
source flow/corners.tcl

set eco_dir $::env(ECO_BUILD)
set stage 12_eco_stop
set patch_file eco/stop_irq.metal

# START
# The fix is drawn for one layout: release 1.3's finished DEF, as its checksum names it
set start_def $build_dir/11_finish.def
set expected [lindex [split [string trim [read [open eco/start.sha256]]]] 0]
set actual [lindex [exec sha256sum $start_def] 0]
if {$actual ne $expected} {
    error "$stage: $start_def has sha256 $actual, not release 1.3's $expected"
}
puts "$stage: start $start_def is release 1.3's layout (sha256 $actual)"

open_corners 11_finish
set before [cell_snapshot]

# PATCH
# Each connection names the net that it leaves, so that a patch drawn for another layout stops here.
# The layout keeps bus brackets escaped in names, the patch writes them plain.
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set spares {}
set touched {}
set made 0
set file [open $patch_file]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    switch -- [lindex $line 0] {
        spare {
            lassign $line - name group kind function
            set inst [[block] findInst $name]
            if {$inst eq "NULL" || ![string match "spare_${group}_${kind}_*" $name]} {
                error "$stage: $name is not a $kind spare of group $group"
            }
            dict set spares $name $function
        }
        connect {
            lassign $line - name pin from to
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} { error "$stage: no cell $name" }
            if {[string match spare_* $name] && ![dict exists $spares $name]} {
                error "$stage: spare $name is connected but not listed as taken"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "$stage: $name has no pin $pin" }
            set net [$iterm getNet]
            set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
            if {$now ne [layout_name $from]} { error "$stage: $name/$pin is on $now, not $from" }
            # Spares and their tie nets are kept from the flow's repairs, and stay so after the fix
            set kept [list $inst [$inst isDoNotTouch]]
            $inst setDoNotTouch 0
            if {$net ne "NULL"} {
                lappend kept $net [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm disconnect
                dict set touched [$net getName] 1
            }
            # Only an open output starts a new net
            set target [[block] findNet [layout_name $to]]
            if {$target eq "NULL"} {
                if {$from ne "-"} { error "$stage: $name/$pin goes to $to, which is no net of the layout" }
                set target [odb::dbNet_create [block] $to]
            }
            lappend kept $target [$target isDoNotTouch]
            $target setDoNotTouch 0
            $iterm connect $target
            foreach {object flag} $kept { $object setDoNotTouch $flag }
            dict set touched [$target getName] 1
            incr made
        }
        default { error "$stage: line not understood: $line" }
    }
}
close $file
puts "$stage: [dict size $spares] spares taken, $made connections made, [dict size $touched] nets changed"

# ROUTE
# Only the changed nets are routed again, in a session of their own in which every other net is
# held as fixed metal, since the router moves the wires beside those it routes
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
file mkdir $eco_dir/logs $eco_dir/reports
write_def $eco_dir/${stage}_edits.def
set list [open $eco_dir/${stage}_touched.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
exec env ECO_ROUTE_STAGE=$stage [info nameofexecutable] -exit -no_splash -threads $route_threads \
    flow/eco_route.tcl >& $eco_dir/logs/${stage}_route.log
puts [exec grep -E "^$stage:|^route:" $eco_dir/logs/${stage}_route.log]
puts [exec python3 -B scripts/eco_splice.py $eco_dir/${stage}_edits.def $eco_dir/${stage}_route.def \
    $eco_dir/${stage}_routed.txt $eco_dir/${stage}_spliced.def]

# FINISHED LAYOUT
ord::clear
read_corner_kit
read_def $eco_dir/${stage}_spliced.def
global_connect

# The cells must stand exactly as in 1.3
set after [cell_snapshot]
set changed 0
dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} { incr changed }
}
incr changed [expr {[dict size $after] - [dict size $before]}]
if {$changed} { error "$stage: $changed cells differ from the start layout" }

set_routing_layers -signal $signal_layers -clock $clock_layers
set violations [check_antennas -report_file $eco_dir/reports/${stage}_antenna.rpt]
puts "$stage: $violations nets over the antenna ratio"
detailed_route -check_only -output_drc $eco_dir/reports/${stage}_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

set build_dir $eco_dir
save_stage $stage
write_verilog $eco_dir/$stage.v

# TIMING
read_tree_timing func
read_sdc -echo constraints/func_eco2.sdc
extract_corners $stage
report_tree_stage $stage
set report [open $eco_dir/reports/${stage}_paths.txt w]
close $report
foreach {name} [dict keys $spares] {
    if {![string match *dfr* $name]} continue
    report_checks -path_delay min -scenes ff -from [get_cells $name] -format end -group_path_count 5 >> $eco_dir/reports/${stage}_paths.txt
    report_checks -path_delay max -scenes ss -from [get_cells $name] -format end -group_path_count 5 >> $eco_dir/reports/${stage}_paths.txt
    report_checks -path_delay min -scenes ff -to [get_pins $name/D] >> $eco_dir/reports/${stage}_paths.txt
    report_checks -path_delay max -scenes ss -to [get_pins $name/D] >> $eco_dir/reports/${stage}_paths.txt
}
